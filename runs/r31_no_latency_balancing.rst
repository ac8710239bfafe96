r31: a clock tree without the builder's latency balancing
=========================================================

Run: as run r30, with ``clock_tree_synthesis -no_insertion_delay``, so that
the tree builder does not weigh the gated branches' insertion delay and puts
no delay buffers on the trunk. The gated branches are brought to the late
end behind their gates by the gate balancing of run r30 alone. On a branch,
not taken into the release.

Cause: after run r30 the trunk's 47 BUFx8 delay buffers took 0.34 mW in
every cycle, the largest part of the trunk.

.. list-table:: Clock-tree stage, r30 and after
   :header-rows: 1

   * - figure
     - r30
     - r31
   * - full rate, standard cells (mW)
     - 21.945
     - 21.702
   * - quarter rate (mW)
     - 8.648
     - 8.341
   * - idle (mW)
     - 2.387
     - 2.056
   * - quarter rate against full rate
     - 39.4%
     - 38.4%
   * - clock trunk (mW)
     - 0.530
     - 0.452
   * - free-running branches (mW)
     - 0.774
     - 0.517
   * - gate balancing buffers
     - 103
     - 147
   * - hold buffers of the tree stage's repair
     - 6,570, +2.3% area
     - 8,668, +3.1% area
   * - setup WNS at SS after repair (ps)
     - -5.00
     - -83.31
   * - hold WNS (ps)
     - +6.86
     - +0.71

From the tree stage's log, setup repair ended at::

    final |      22 |     978 |      355 |      3 |   155 |    +0.2% |  -83.306 |    -6197.5 |     -930.4 |     50 | u_noc.noc_out\[289\]_reg/SI

Without the delay buffers the free-running registers, the pass-through's
above all, are clocked about 80 ps ahead of the gated ones. The port budgets
count from the mean register arrival, so the inputs into the pass-through
miss setup by up to 83 ps, and the paths from free-running to gated
registers needed 2,100 more hold buffers. Delaying the free-running leaves
again costs what the delay buffers cost, because those leaves run in every
cycle.

Not taken: the change reaches 38.4% at the tree stage, but it misses the
port budgets that the specification sets and the repair cannot close them.
The figure is kept as the limit of what the clock tree alone can give.
