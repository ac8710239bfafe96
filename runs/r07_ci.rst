r07: CI on a clean clone
========================

Run: ``.ci/run`` on a fresh clone of commit 61ce805 with an empty HOME and a
plain PATH, on 8 threads. It passed in 26 minutes 29 seconds.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - ``signoff run --only lock,design,bench,mutants``
     - lock N/A in the clone, design 14 of 14, bench
       16 of 16, mutants 2 of 2 items (26 of 30, 14 of 20)
     - 402 s bench, 625 s mutants
   * - synthesis, floorplan, power grid, scan, global placement, stitching,
       and the flow checks in ``func`` and ``shift``
     - ``CHECKS PASSED`` twice
     - about 9 minutes
   * - ``signoff run --early`` on the stitched database
     - SIGNOFF PARTIAL: placement, exceptions, constrained, sdc pass
     - about 2 minutes
   * - floorplan and scan check
     - ``check_floorplan: all targets met``
     - under a minute

The lock check was not applicable in the clone. In the working area it
passed (runs r04 and the early runs).
