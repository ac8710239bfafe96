r11: quarter-rate power with stage gates by frame
=================================================

Run: ``make power POWER_INPUT_DB=build/krh/5_place.odb NUM_THREADS=4`` on
two placed databases, with the flow of commit 3426b4c. The first is the
placement of run r09 (before). The second comes from ``make place
NUM_THREADS=4`` on the changed RTL below (after). Both use the typical corner
with placement parasitics and no clock tree, as in run r05. The split by unit
and kind was made from the same activity files with a short OpenSTA script
kept outside the repository. It adds up the power of each instance and gives
a cell without a hierarchical name to the unit of the first named register
that it drives. Clock is the clock gates with their gated nets, register is
the flops, and logic is everything else.

Breakdown before the change
---------------------------

The before run repeats run r05 exactly::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         42.600           18.608     23.992   100.0%
    quarter_rate   7650-11650        31.934            7.946     23.988    42.7%
    idle           6459-10458        25.591            1.607     23.986     8.6%

Quarter-rate standard-cell power by unit (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - register
     - logic
     - quarter rate
     - full rate
     - quarter / full
   * - sequencer
     - 0.035
     - 0.051
     - 0.019
     - 0.105
     - 0.102
     - 103%
   * - correlator and its requantizer
     - 0.111
     - 0.615
     - 1.654
     - 2.380
     - 6.921
     - 34%
   * - MAC lanes
     - 0.148
     - 0.751
     - 1.558
     - 2.457
     - 6.799
     - 36%
   * - engine capture, banks and lane control
     - 0.016
     - 0.124
     - 0.810
     - 0.950
     - 1.017
     - 93%
   * - layer requantizers
     - 0.030
     - 0.106
     - 0.151
     - 0.287
     - 0.841
     - 34%
   * - output stage and FIFO
     - 0.008
     - 0.041
     - 0.028
     - 0.077
     - 0.150
     - 51%
   * - front end (queue, gather, reader)
     - 0.048
     - 0.198
     - 0.024
     - 0.270
     - 1.315
     - 21%
   * - weight store and registers
     - 0.004
     - 0.067
     - 0.040
     - 0.111
     - 0.122
     - 91%
   * - pass-through
     - 0
     - 0.781
     - 0
     - 0.781
     - 0.781
     - 100%
   * - clock root nets
     - 0.511
     -
     -
     - 0.511
     - 0.511
     - 100%

Synchronizers and port buffers (0.020 mW) make up the rest.

Cause
-----

The core's gates pass 22.3% of clock edges at quarter rate and 68% at full
rate, so work that follows the matches lands near 33% of its full-rate
figure. The correlator, the lanes and the requantizers do (33% to 36%). Two
parts do not:

- The engine's capture and bank multiplexers burn 0.81 mW at quarter rate,
  more than at full rate. The sequencer reloaded ``rq1_index``,
  ``rq2_index`` and ``w_rd_addr`` on every cycle of a running frame, and the
  engine copied ``w_rd_addr`` into ``load_index`` on every cycle. Each change
  moved the 16-way, 24-bit capture multiplexers, the layer 3 adder and the
  activation bank multiplexers, although nothing loaded their outputs. A
  match stays in flight for five frames and one arrives every four, so the
  frame counter, and with it these indices, never stops at quarter rate.
- ``clk_run`` clocks every control flop of the core in every frame with a
  match anywhere in the pipeline, which is every frame at quarter rate.

The floor of 1.6 mW (idle) is the pass-through (0.78 mW), the clock root
nets (0.51 mW) and the queue's input capture, which stays open while
``match_in_ready`` is high.

Change
------

- The index and address registers hold between their events:
  ``rq1_index`` loads only with ``rq1_load``, ``rq2_index`` and
  ``rq2_layer3`` only with ``rq2_load``, ``w_rd_addr`` only with a weight
  read, and ``load_index`` only with a group 1 read.
- The sequencer has four stage gates beside the run gate. Each enable is a
  flop on ``clk_run``, loaded at the frame boundary from the frames that
  hold a match, and drives exactly one gate.

  .. list-table::
     :header-rows: 1

     * - gated clock
       - frames of a match
       - flops it clocks
     * - ``clk_layer1``
       - 0 and 1
       - the correlator's pipeline enables, the correlation requantizer's
         control, lane group 0 control and ``w_layer1``
     * - ``clk_rq1``
       - 1
       - the layer 1 requantizer's control, ``x1_gate`` and the
         ``rq1_load``, ``rq1_index`` and ``rq1_gate`` events
     * - ``clk_layer23``
       - 2 to 4
       - lane group 1 control, ``load_index``, the layer 2 and 3
         requantizer's control, ``x2_gate`` and its events
     * - ``clk_output``
       - 4
       - the output events and gate enables, the record read pointer, the
         FIFO entry enables and the count gate

  The frames come from the schedule constants. Frame k of a match covers
  schedule cycles 28 k + 1 to 28 k + 28, and a stage is open in every frame
  that overlaps its first event to five cycles after its last one. Loads at
  the take itself (cycle 0) stay on ``clk_run``: the frame counter, the
  correlator's window address, the record write side and ``b_rd_en``.
- The stage enables reset open, so the reset reaches the stage flops one
  ``clk_run`` edge later than before. The deepest chain is now the
  synchronizer (2 cycles), three enable flops and one gated edge, 6 of the
  8 cycles of the minimum reset.

The bench (``signoff run signoff/krh.toml --only bench -j 4``) passes 16 of
16 runs with 28 cycles per match and every result bit-exact. Mutants pass at
the bar (26 of 30 over all modules, 14 of 20 in control logic) and coverage
passes. Synthesis counts 70,387 cells (70,294 before).

Figures at placement
--------------------

After the change::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         42.398           18.407     23.992   100.0%
    quarter_rate   7650-11650        31.193            7.204     23.988    39.1%
    idle           6459-10458        25.591            1.605     23.986     8.7%
      gated share of own flops           98.7%  limit  90.0%  met

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - before (r09 placement)
     - after
   * - quarter rate over full rate
     - at most 40%
     - 42.7%
     - 39.1%, met
   * - idle over full rate
     - at most 15%
     - 8.6%
     - 8.7%, met
   * - own flops behind clock gates
     - at least 90%
     - 98.6% (7,714 of 7,824)
     - 98.7% (7,721 of 7,820), met
   * - engine capture, banks and control at quarter rate
     -
     - 0.950 mW
     - 0.286 mW
   * - sequencer at quarter rate
     -
     - 0.105 mW
     - 0.144 mW

Every unit of the core now runs at 33% to 37% of its full-rate power. The
sequencer rose by 0.04 mW with its four new gates. The quarter-rate figure
missed the closure's aim of 37%. With the floor held at 1.6 mW and the rest of the
full-rate power scaled by 22.3 / 68, quarter rate cannot fall below about
38.7% of full rate. A lower figure needs a lower floor (the root nets or the
queue's input capture), which this change does not touch.

Timing at placement
-------------------

Setup at SS on the placed database with ideal clocks, as in
``build/krh/reports/5_place_timing.txt``:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - stage enable flop to its gate's enable (four gates)
     - +746.4 ps to +749.9 ps
   * - take decision into ``layer1_stage``
     - +278.2 ps
   * - into the held ``rq1_index``, ``rq2_index``, ``w_rd_addr``,
       ``load_index``
     - +300.9, +371.5, +310.3, +358.8 ps
   * - design WNS and TNS
     - -14.30 ps and -33.44 ps (r09 placement: -0.85 ps)

The violations are a correlator adder-tree stage (``g_group[3].group_sum``)
and a lane multiplier (``g_lane[13].product``), which the change leaves as
they were, so they come from the new synthesis and placement. The clock gate
checks will lose the gate's own insertion delay once the tree is built.

What was not run
----------------

- No clock tree, routing or sign-off run on the changed RTL, so the ratio on
  the final layout (43.1% in run r09) is not measured again.
- The gate-level bench and the equivalence check were not run on the new
  netlist. Synthesis encoded the register block's state machine with three
  fewer flops than in run r09 (``fsm_recode``), which the change does not
  touch.
- The activity files of the after run held a real-valued bench variable
  whose VCD identifier begins with ``#``. OpenSTA's ``read_vcd`` takes it as
  a time stamp and stops (``stoll``). The identifier was renamed in the
  three files of the build folder, and only the power step was run again.
  The cut in the power flow must avoid such identifiers before the flow is
  run from a clean checkout.
