r12: tile SRAM write data from a register
=========================================

Runs: the bench, mutants and coverage through ``signoff`` on the RTL below,
then ``make place`` (``NUM_THREADS`` = 2, 18 minutes from synthesis) on
commit 3426b4c with this change. The paths into the tile SRAMs' write pins
were timed with OpenSTA on this placed database and on that of run r09, at
SS in ``func`` with ideal clocks and wires estimated from placement, as the
placement stage times them.

Cause
-----

The only setup miss of the front end in run r09 ended on an A-tile data
pin. From the sign-off setup report at SS::

    Startpoint: u_front.u_reader.beat_error_reg
    Endpoint: u_front.u_buffers.g_tile[2].u_high.u_macro
      0.5420 ^ u_front.u_reader.beat_error_reg/CLK (SDFHx1_ASAP7_75t_R)
      1.0203 ^ place5380/Y (BUFx6f_ASAP7_75t_R)          71 loads
      1.1692 ^ _112144_/Y (AND3x2_ASAP7_75t_L)
      1.2909 ^ hold10273/Y (BUFx2_ASAP7_75t_R)
      1.3716 ^ u_front.u_buffers.g_tile[2].u_high.u_macro/wd_in[117]
      1.4261 ^ u_front.u_buffers.g_tile[2].u_high.u_macro/clk
                                        -0.0235   slack (VIOLATED)

The front end wrote ``(beat_write & ~beat_error) ? beat_data : '0`` to the
tile buffers. The error bit of the captured response (``rresp_q[1]``) and
the beat valid therefore gated all 256 data bits, and each gate output fed
the same bit of all three tiles. One flop on the beat clock's gated branch,
which arrives 53 ps after the SRAM clock, drove a buffer tree of 256 loads
spread over the 140 um of the SRAM row. The hold buffers that the SRAM data
pins need (about 50 ps of hold) sat behind that tree, so the path had no
slack to give.

Change
------

- The AXI reader's data register now takes the masked data a cycle ahead.
  It loads the returning data when the next cycle writes the beat and the
  response is not an error, and loads zero otherwise (also in reset). It
  holds zeros in every cycle without a beat write, as the gate did, so the
  zero fill and the quiet data pins between writes are unchanged. The front
  end passes it to the tile buffers without a gate. The error bit now loads
  only the gather's error flags and the error capture.
- The beat word, which addresses the SRAM for a beat, is also a register. It
  is computed from the next read pointer and beat index of the descriptor
  FIFO, and takes the request's word when a burst is pushed into the entry
  that is read next. The descriptor multiplexer and the 4-bit adder leave
  the address path.
- The new flops follow the reader's conventions: the data register and the
  beat word sit on the reader's beat and burst clock gates, carry no reset
  of their own and are scan flops on the chains (``ci-floorplan``: every scan
  flop on a chain, 0 left out).

Synthesis counts 70,410 cells and 8,421 flops, against 70,294 and 8,413
before (``build/krh/reports/synth_units.txt``).

Function
--------

- Bench: 16 of 16 items, 28 cycles per match. The ``edges`` case carries
  21 error beats and 8 results with the error bit.
- Coverage: line 99.92% and branch 99.85%. Mutants: 26 of 30 killed over
  all modules and 14 of 20 in control logic (86.7% and 70.0%). The ten
  survivors are those of run r04, and none lies in the reader.
- The old and new reader were also run side by side in Verilator for
  400,000 cycles of random requests, beats, responses and resets (233,337
  beat writes, 23,285 of them error beats). Every output matched in every
  cycle, the new data against the old gate's output, and the beat word on
  every beat write. With the error mask left out the comparison reported
  23,285 mismatches, and with the push bypass left out 274. This
  simulation is not kept in the repository.

Timing at placement
-------------------

Worst setup slack at SS into the six tile SRAMs:

.. list-table::
   :header-rows: 1

   * - pins
     - run r09 (ps)
     - run r12 (ps)
     - start of the worst path in run r12
   * - ``wd_in`` (768)
     - +21.03
     - +373.70
     - ``u_reader.beat_data[68]_reg``
   * - ``addr_in`` (48)
     - +15.66
     - +44.46
     - ``u_gather.load_x_first[1]_reg``
   * - ``we_in`` (6)
     - +106.85
     - +33.24
     - ``u_gather.load_x_first[1]_reg``
   * - ``ce_in`` (6)
     - +38.43
     - +50.32
     - ``u_gather.load_x_first[1]_reg``

In run r09 the worst data path started at ``outstanding[3]_reg`` and the
worst address path at ``fifo_read[0]_reg``. The data path is now a flop,
one inverter and wire buffers::

    Startpoint: u_front.u_reader.beat_data[68]_reg
      89.89 v u_front.u_reader.beat_data[68]_reg/QN (SDFHx1_ASAP7_75t_R)
     485.80 ^ u_front.u_buffers.g_tile[0].u_low.u_macro/wd_in[68]
                                373.70   slack (MET)

The write enable, chip enable and address now all start at the zero fill of
the tile gather, whose flops stand about 150 um west of the A tile's pins
(``load_x_first[1]_reg`` at x = 68 um, the A tile's channel at 215 to
228 um). The write enable lost 73 ps to a longer buffer chain in this
placement. These paths were not changed.

Whole design at placement (``build/krh/reports/5_place_timing.txt``)::

    wns max -50.53
    tns max -401.10
    Design area 20107 um^2 55% utilization.

Run r09 placed with -0.85 ps on one lane endpoint. Now 13 endpoints miss:
12 are the product-to-sum paths of correlator group 3 (worst -50.53 ps from
``g_group[3].product[0][33]_reg``) and one is a lane multiplier (-1.47 ps).
The correlator's RTL and cell count are unchanged. Its group 3 product flops
lie in the SRAM channels and the south band under the row, and in this
placement they spread 12 um further east (95th percentile of x from 224.8
to 236.5 um). The same paths missed by 19 ps in the sign-off of run r09, so
they need their own fix in the correlator. Region densities moved by
less than 3 points (A tile channel 48.3% to 50.8%).

Not checked
-----------

- Clock trees, routing, hold repair and the sign-off timing with
  extracted wires were not run on this netlist. The data path has 374 ps
  at placement against 21 ps before, but its closure after routing, with
  the hold buffers, is not yet shown.
- Power runs were not repeated. The data pins see the same values as
  before. The data register now returns to zero in the cycle after each
  beat, which adds flop toggles there.
- Gate-level bench, equivalence, the RTL register comparison, the scan
  flush and the reset simulation were not run on the new netlist.
