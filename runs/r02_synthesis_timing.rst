r02: long paths at synthesis
============================

Run: ``make synth`` and OpenSTA on the flat netlist with the SS Liberty and
the constraints in ``func`` (ideal clocks, no wires), before and after the
RTL changes of commit 00c033b.

Before, the worst groups were:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from, to
   * - -89.4
     - 42
     - ``u_engine.rq2_value_layer3`` to ``u_rq2.high_product`` and ``low_product``
   * - 23.7
     - 10
     - ``u_queue.head_stale`` to ``u_gather.tile_count``
   * - 30.7
     - 33
     - ``u_queue.head_stale`` to ``u_gather.row_address``
   * - 47.2
     - 14
     - ``u_weights.rq_scale`` to ``u_rq1`` products

The layer-2 and layer-3 requantizer did a 24 x 9 multiply and the scale
select in one stage. It now leaves the product in carry-save form for the
next stage, which does the 40-bit add, and every requantizer registers its
scale at its input. The gather computes the origin of each candidate tile
load before the start decision, which then only selects one. The queue's
fresh flags come from flops.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack, clk, SS (ps)
     - -89.4
     - +102.5
   * - total negative slack (ps)
     - -1,500
     - 0
   * - worst setup slack, ctl_clk, SS (ps)
     -
     - +301.8
   * - cells
     - 72,635
     - 70,294

Results and the frame schedule are unchanged: the bench passed all twelve
runs on the changed RTL. The floor of slack moves by about 40 ps between
builds, since ABC relaxes every path that meets its 700 ps target.
