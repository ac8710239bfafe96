r19: layout of the new netlist from a clean clone (through detailed routing)
============================================================================

Run: ``make place NUM_THREADS=8`` in a fresh clone of commit d4f1972 with an
empty HOME and a plain PATH, then the clone was fast-forwarded to commit
e2fbee5, which changed only flow/cts.tcl and flow/grt.tcl, and
``make route NUM_THREADS=8`` continued from the placed database (its stamps
were unchanged). The final stage, the whole sign-off run and the own checks
were not run on this layout in this session.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (stage reports)
   * - placement
     - 10.2 min
     - WNS -12.29 ps at SS, 20,144 um2, 55% utilization
   * - clock trees
     - about 17 min
     - WNS +1.67 ps, hold +6.38 ps; core minus control arrival -2.3 ps at SS, 17.0 ps at FF
   * - global routing
     - about 10 min
     - no overflow; WNS -30.74 ps at SS (correlator product to group sum), hold +2.79 ps
   * - detailed routing
     - 87.6 min in all
     - 0 violations, 798,006 vias, peak 28.6 GB

Not run: fill, GDS, sign-off, power runs, scan flush, reset simulation and
views on this layout. The setup, clock-slew and scan-enable fixes of runs
r12 and r13 are therefore not confirmed after routing.

Picture of the routed database: doc/images/krh_route_r19.png, made by
flow/picture.py from build/krh/5_route.odb of this run. Router lines::

    Completing 100% with 0 violations.
    Total number of vias = 798006.
    elapsed time = 00:57:35, memory = 25632.07 (MB), peak = 28558.70 (MB)
