r10: CI on a clean clone with coverage
======================================

Run: ``.ci/run`` on a fresh clone of commit ea4d098 with an empty HOME and a
plain PATH, with ``NUM_THREADS`` = 4 because the whole flow of run r09 was
using eight cores at the same time. It passed in 42 minutes 0 seconds.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - ``signoff run --only lock,design,bench,mutants,coverage``
     - lock N/A in the clone, design 14 of 14, bench 16 of 16, coverage
       3 of 3, mutants 2 of 2 items
     - 1,637 s for the whole part
   * - synthesis through scan stitching, and the flow checks in ``func``
       and ``shift``
     - ``CHECKS PASSED`` twice
     - about 10 minutes
   * - ``signoff run --early`` on the stitched database
     - SIGNOFF PARTIAL: placement, exceptions, constrained, sdc pass
     - about 2 minutes
   * - floorplan and scan check
     - ``check_floorplan: all targets met``
     - under a minute

Coverage alone took 6 minutes 17 seconds on two threads in the working area
(99.9% of lines, 99.8% of branches). On eight threads without other load
the CI should take about as long as run r07 plus coverage, around 33
minutes. That was not measured and stays above the 20-minute aim.
