r03: first placement of the whole head
======================================

Run: ``make place`` at commit d9b26f2 (``NUM_THREADS`` = 8): synthesis,
floorplan, power grid, scan flop swap, timing-driven global placement, scan
stitching, repair of design rules and timing at SS, detailed placement. It
took 15 minutes 26 seconds.

Floorplan
---------

From ``build/krh/reports/floorplan.txt``: the die is 247.536 x 155.520 um
(38,497 um2), the core 243.216 x 151.200 um inside a 2.16 um margin. Cells
(counted at scan-flop size) and macros fill 54% of the core. The six tile
SRAMs stand in one row from x = 103.6 to 244.3 um and y = 51.8 to 135.8 um:
B tile 0, B tile 1, then the A tile at the east end, each pair facing MY and
R0 across a 12.0 um channel. The weight SRAM sits west of the row at
(68.1, 88.6), the queue SRAM at (18.1, 25.9) beside the match ports.

Scan
----

From ``build/krh/reports/scan_chains.txt``: 8,404 scan flops in 24 chains,
23 on ``clk`` (8,084 flops) and one on ``ctl_clk`` (320), 320 to 352 flops
each. The two reset synchronizers stay plain flops.

Timing
------

From ``build/krh/reports/5_place_timing.txt`` (SS, ``func``, ideal clocks,
5% derates, uncertainties, scan flops and clock gates in, wires estimated
from placement)::

    Startpoint: u_core.u_engine.g_lane[10].operand[0]_reg
    Endpoint: u_core.u_engine.g_lane[10].u_lane.product[13]_reg
                                     -0.85   slack (VIOLATED)
    tns max -0.85
    wns max -0.85
    Design area 20076 um^2 55% utilization.

The worst setup slack on ``clk`` is -0.85 ps against the specification's
trial target of about -47 ps. The worst paths are the lanes' 8 x 8
multipliers, which timing repair brought to the edge.

Region densities (review R10)
-----------------------------

From ``build/krh/reports/regions.txt``:

.. list-table::
   :header-rows: 1

   * - region
     - cell area (um2)
     - row area (um2)
     - density
   * - north band
     - 155.0
     - 2,321.8
     - 6.7%
   * - south band
     - 1,914.4
     - 6,944.2
     - 27.6%
   * - west part
     - 6,644.5
     - 12,980.4
     - 51.2%
   * - channel of B tile 0
     - 273.0
     - 825.6
     - 33.1%
   * - channel of B tile 1
     - 344.6
     - 825.6
     - 41.7%
   * - channel of the A tile
     - 398.9
     - 825.6
     - 48.3%
   * - core
     - 9,731.9
     - 24,786.7
     - 39.3%

The west part is the densest region at 51%, well below the 70 to 80% that
review R10 feared, because the south band under the SRAM row takes part of
the logic. The placer does not put the whole correlator in the south band
without a fence, so the south band stays at 28%. The north band holds the
pass-through's first stage and its port buffers.

Not run
-------

Clock tree, routing and sign-off timing with extracted parasitics. Hold is
not judged before the tree.

Rerun at commit 0980f36
-----------------------

The constraints then gave the scan ports a 420 ps budget in ``func``, with
hold timed. ``make place`` reran global placement, stitching and detailed
placement and gave the same figures: WNS and TNS -0.85 ps, the same region
densities and chains.
