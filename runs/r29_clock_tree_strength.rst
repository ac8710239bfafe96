r29: a clock tree sized for its slew
====================================

Run: ``make cts NUM_THREADS=4`` and ``make power
POWER_INPUT_DB=build/krh/5_cts.odb NUM_THREADS=4`` from r24's placed
database (the flow before the tree is unchanged), with the tree built from
BUFx2, BUFx4 and BUFx8, a BUFx8 root, BUFx4 for sink clusters and for the
leaves added on branch nets, in place of BUFx4 to BUFx12 with a BUFx12 root.
``make power-breakdown``'s script split the result. The reference is r24's
own clock-tree database with the same scripts (run r28). Typical corner,
placement parasitics, the clock tree built.

Cause: the breakdown of run r28 put 1.61 mW of idle power in the trunk and
the free-running branches, about half of it the internal power of BUFx12 and
BUFx8 cells, while the clock-pin slew was 26.1 ps against 60 ps.

.. list-table:: Clock-tree stage, before (r24) and after
   :header-rows: 1

   * - figure
     - r24
     - r29
   * - full rate, standard cells (mW)
     - 22.973
     - 22.091
   * - quarter rate (mW)
     - 9.254
     - 8.847
   * - idle (mW)
     - 2.799
     - 2.612
   * - quarter rate against full rate
     - 40.3%
     - 40.0%
   * - clock trunk (mW)
     - 0.761
     - 0.754
   * - free-running branches (mW)
     - 0.932
     - 0.774
   * - gated branches at full rate (mW)
     - 3.586
     - 2.859
   * - trunk cells
     - 129
     - 180
   * - setup WNS at SS after repair (ps)
     - +1.67
     - +1.74
   * - hold WNS (ps)
     - +6.38
     - +7.60
   * - mean clk arrival at SS (ps)
     - 549.2
     - 632.5

The builder took BUFx8 for 926 of its buffers where it had taken BUFx12,
and the sink-cluster setting did not give BUFx4 leaves. The trunk saved
nothing, because the slower tree needed 101 gate balancing buffers ahead of
the gates' clock pins in place of 53, and its 47 delay buffers became BUFx8.
Full-rate power fell by 0.88 mW, mostly in the gated branches, and idle by
0.19 mW, so the ratio moved by 0.3 points. The insertion delay grew by
83 ps at SS and the control root took 12 pads in place of 10.

Kept: the change costs no timing at this stage and saves power in every
run. Next: the balancing buffers (run r30).
