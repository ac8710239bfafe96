Quartzite-KRH specification
===========================

Quartzite-KRH (``krh``) is the keypoint refinement head of the tracking SoC.
For every coarse match it correlates the 32-channel INT8 descriptor at the
image-A keypoint with a 5 x 5 window around the match in image B, passes the
25 correlations through a 25-16-16-4 INT8 network, and returns a subpixel
offset, a log-variance and a rescaled score. The head is one flat ASAP7 macro
with a core clock of 1.0667 GHz, about 50,000 standard cells and eight SRAMs.

The ports, registers and the outcome of requests that meet are in the
interface note (Quartzite-KRH interface). This document gives the function,
the numeric formats, the units and their frame schedule, clocking and resets,
and the floorplan.

Function
--------

A match (see the interface note, *Match input word*) names a keypoint
(``ax``, ``ay``) in the image-A feature map, a coarse position (``bx``,
``by``) in the image-B feature map and the register set of the pair. A
feature position outside a map (x at or above the width, or y at or above
the height) reads as 32 zeros. So does a position whose read returned an
error response.

For one match:

1. The descriptor ``a[c]``, c = 0 to 31, is the image-A feature at
   (``ax``, ``ay``).
2. For each window position i = 5 (dy + 2) + (dx + 2), with dx and dy from -2
   to 2 (raster order, x fastest), the correlation is
   ``corr[i] = sum over c of a[c] * b(bx + dx, by + dy)[c]``, an exact signed
   sum of 21 bits. Positions with a negative coordinate lie outside the map.
3. ``x0[i] = rq(corr[i], 0)``, signed INT8, with no ReLU.
4. Layer 1: ``acc1[j] = b1[j] + sum over i of W1[j][i] * x0[i]`` for j = 0 to
   15, and ``x1[j] = max(0, rq(acc1[j], 1))``.
5. Layer 2: ``acc2[j] = b2[j] + sum over k of W2[j][k] * x1[k]`` for j = 0 to
   15, k = 0 to 15, and ``x2[j] = max(0, rq(acc2[j], 2))``.
6. Layer 3: ``acc3[j] = b3[j] + sum over k of W3[j][k] * x2[k]`` for j = 0 to
   3, and ``y[j] = rq(acc3[j], 3)`` with no ReLU.
7. ``dx = y[0]``, ``dy = y[1]``, ``log_var = y[2]``, and the confidence logit
   is ``y[3]``.

The result word (interface note, *Result word*) then holds:

- ``x_fine = clamp(16 bx + dx, 0, 16383)`` and
  ``y_fine = clamp(16 by + dy, 0, 16383)``,
- ``log_var``,
- ``score = (prior score * sig[y[3]]) >> 8``, truncated,
- ``tag`` and ``set`` of the match,
- ``error``: some beat of the A tile or the B tile that the match used
  (see *Tiles*) had an error response,
- ``edge``: the keypoint lies outside the A map, or some of the 25 window
  positions lies outside the B map.

Numeric formats
---------------

Weights ``W1``, ``W2`` and ``W3`` are signed INT8. Biases are signed 24-bit
integers. Every product is exact, and every sum is kept in 24 bits, two's
complement, wrapping. With the biases below 2\ :sup:`22` in magnitude, as the
weight loader must ensure, no sum wraps, so accumulation is exact.

The requantizer of layer n, ``rq(v, n)``, takes a signed value v (21 or 24
bits), an unsigned 16-bit scale ``S[n]`` and a shift ``R[n]`` from 0 to 63:

1. ``p = v * S[n]``, exact (at most 40 bits, signed).
2. ``q = p / 2^R[n]`` rounded to the nearest integer, ties to the even
   integer. With ``R[n]`` = 0, q = p.
3. The result is q saturated to -128 to 127.

The sigmoid table ``sig[v]``, v from -128 to 127, is
``min(255, floor(256 / (1 + exp(-v / 16)) + 0.5))``, unsigned 8-bit. It is
generated into the RTL, and the model computes it the same way.

Weight memory
-------------

The 64 x 256-bit weight SRAM holds every weight, bias and requantizer setting.
Byte b of word w lies at bits 8b+7:8b of the word, and at window offset
0x800 + 32 w + b.

.. list-table::
   :header-rows: 1

   * - words
     - bytes
     - content
   * - 0 to 24
     - 0 to 15
     - byte j of word i: ``W1[j][i]``
   * - 0 to 15
     - 16 to 31
     - byte 16 + j of word k: ``W2[j][k]``
   * - 16 to 23
     - 16 to 23
     - byte 16 + j of word 16 + m: ``W3[j][m]``; byte 20 + j: ``W3[j][m + 8]``
       (j = 0 to 3, m = 0 to 7)
   * - 16 to 23
     - 24 to 31
     - unused
   * - 25 to 31
     - all
     - unused
   * - 32, 33
     - all
     - ``b1[j]`` as 32-bit little-endian field j mod 8 of word 32 + j / 8;
       bits 31:24 of each field are ignored
   * - 34, 35
     - all
     - ``b2[j]``, likewise
   * - 36
     - fields 0 to 3
     - ``b3[j]``
   * - 37
     - fields 0 to 3
     - field n: ``S[n]`` in bits 15:0 and ``R[n]`` in bits 21:16, for n = 0
       (correlation), 1, 2 and 3 (layers)
   * - 38 to 63
     - all
     - unused

Word k is read once in every frame that has work, and serves both lane
groups in that cycle (see *Frame schedule*). Unused bytes are stored and read
back through the window but have no effect.

Tiles
-----

The tile gather loads feature tiles of 16 x 16 positions into the tile
buffers. A position fills one 256-bit word, split over the two SRAMs of the
tile (channels 0 to 15 and 16 to 31), at word address 16 ly + lx.

- The image-A tile of a keypoint is (``ax`` / 16, ``ay`` / 16) and starts at
  position (16 tx, 16 ty).
- The image-B tile of a match is (kx, ky) = (``bx`` / 12, ``by`` / 12), and it
  starts at (12 kx - 2, 12 ky - 2). The 5 x 5 window around (``bx``, ``by``)
  then lies inside the tile, at local position
  (``bx`` - 12 kx, ``by`` - 12 ky) to that plus 4.
- Positions of a tile outside the map are written as zeros and are never
  read from memory. Each tile row inside the map is one burst of up to 16
  beats, split in two where it would cross a 4 KB boundary.
- A tag holds the tile coordinates, a valid bit and an error bit. Every tag
  is cleared whenever a register set is copied, and only the active set's
  tiles are ever loaded, so every valid tag belongs to the active set and the
  tag needs no set field. A tile is resident when its tag is valid, its
  coordinates match and its load has finished.

Two image-B tiles are double-buffered: the correlator reads one while the
other loads. A tile in either B buffer is resident. A buffer is free when the
correlator is not reading it and it is not loading. A load for the head takes
buffer 1 only when buffer 1 is free and buffer 0 is not free or holds the tile
of the match last read into the look-ahead register, which may since have
left the queue; otherwise it takes buffer 0. A look-ahead load takes buffer 0
unless buffer 0 is not free or holds the head's tile. So when matches arrive
one at a time, each B load replaces buffer 0 unless buffer 0 holds that last
look-ahead tile. The single image-A tile is reloaded on a miss. Its descriptor is
read into a register at the start of each frame, so the next keypoint's tile
can load during the frame.

Units
-----

The head is built from four units under the top level ``krh``.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - front end (``krh_front``)
     - clk
     - match queue on the 128 x 64 SRAM, tile gather with its tags and set
       copy, AXI4 read master, tile buffers on six 256 x 128 SRAMs
   * - core (``krh_core``)
     - clk
     - frame sequencer, correlator, network engine with ``LANES`` MAC lanes,
       three requantizers, sigmoid table, reweighting, six-entry output FIFO
   * - weight store (``krh_weight_store``)
     - clk
     - weight SRAM (64 x 256), bias and requantizer registers, the core side
       of register commands
   * - registers (``krh_regs``)
     - ctl_clk
     - AXI4-Lite slave, ``CTRL``, status, two register sets, command strobes

The NoC pass-through (``krh_noc_pipe``) and the two reset synchronizers sit
beside them. Every SRAM, clock gate and synchronizer is behind a wrapper.

Match queue
~~~~~~~~~~~

Matches are written into the 128 x 64 SRAM one per word. The single port
serves writes and two reads per frame, the head read and the look-ahead read,
each in a fixed slot. ``match_in_ready`` is driven by a flop set one cycle
ahead and is low for a transfer that would meet a read slot, so a burst of
matches never delays the head (review finding R2). An accepted match is
captured by a register behind its own clock gate and written in the next
cycle. The gate's enable is registered together with ``match_in_ready``, from
the same value or a transfer, so the gate is open in every cycle in which
``match_in_ready`` is high and in the cycle after each transfer, and no clock
gate decision can lose a match.

Tile gather
~~~~~~~~~~~

The gather copies the register set of the match at the queue head when that
set is not active or its copy is invalid, and every load uses the copy. It
looks ahead at queued matches of the active set, compares their tiles with
the tags and issues AXI4 reads for misses. It stops at the first queued match
of the other set until that match reaches the head and its set is copied, so
a tile is never fetched with another pair's addresses. A change of the active
set invalidates the other set's tags, ``COMMIT`` invalidates the named set's
tags and copy, and a rising ``ENABLE`` invalidates both (review finding R3).

Stopping
~~~~~~~~

When ``ENABLE`` falls or the queue runs empty, no new match enters the
correlator, and frames run empty until every match in flight has reached the
output FIFO and no burst is outstanding. Only then does ``STATUS.STOPPED``
read 1, and only then do the weight window and the bias copy act (review
finding R5). The core accepts or refuses each window access when its strobe
arrives, and stays stopped until an accepted access has finished. The biases
and requantizer settings are copied from the weight SRAM each time the core
leaves the stopped state, which includes the first start after a core reset.

Output
~~~~~~

Results enter a six-entry output FIFO in flops. A frame takes a match only
while the free entries outnumber the matches in flight, so back-pressure
stops the head at a frame boundary and is decided from flops (review finding
R4). The plan had four entries. A result enters the FIFO 134 cycles after its
match was taken, so five matches are in flight at full rate, and four
entries would never let a frame take a match. Six entries hold the five in
flight and one result that the receiver has not yet taken.

Frame schedule
~~~~~~~~~~~~~~

The slot table of every unit, the weight word read in each slot and the
latency of one match are in the frame schedule note (Quartzite-KRH frame
schedule). Layer 2 of a match runs two frames after its layer 1 and layer 3
one frame after that, because layer 2 reads weight words 0 to 15 at the start
of a frame's word sequence and needs all 16 layer-1 results first.

Clocks, resets and modes
------------------------

``clk`` (0.9375 ns) and ``ctl_clk`` (1.875 ns) enter as ports with aligned
rising edges. The constraints create both on their ports and time every path
between them as one core period. Sign-off drives each clock port through
the BUFx4 of the port budgets, so the edges are aligned at those drivers'
inputs, and the lighter ``ctl_clk`` port reaches its pin 40.4 ps ahead of
``clk`` at SS (run r36; 43.0 ps on release 1.1's layout, run r32). The integration notes give the alignment that
chip integration must keep. There are no synchronizers between them.
The core tree is built first, and the control tree's root is padded so that
the mean arrivals at the registers match within 20 ps at SS and at FF (review
finding R12). The estimated clock wires make the core tree look slower than
it is once extracted, so the ECO stage after routing measures the two trees
again on extracted wires, removes root pads while the control tree is more
than 20 ps late at SS and sizes the pad next to the port. The SRAM clock pins are taken off the tree while it is built
and then hang on the nearest leaf of the register tree, so they are not
clocked ahead of the flops. The tree builder balances the gated branches
coarsely, and buffers ahead of the early gates' clock pins bring their
registers towards the late end of the tree. The skew between the two ports
is bounded by the integration notes.

A control-domain command reaches the core as a strobe one control cycle long,
followed by at least one idle control cycle. The core detects its rising edge
with two flops, which follow the strobe also while the core is in reset, so a
reset of either side creates no edge (review finding R8). Core status,
counters and the core's reset state are read directly by the control domain.

Each reset passes through a two-flop synchronizer on both edges (review
finding R7). Every other flop has a synchronous reset from the synchronized
reset, or none. No flop has an asynchronous reset, because ASAP7 has no scan
flop with one. Every clock-gate enable flop resets to open, so every gated
flop is clocked while its reset is active (review finding R6). The minimum
reset lengths are in the interface note: 8 ``clk`` cycles for ``rst_n`` and 4
``ctl_clk`` cycles for ``ctl_rst_n``. The synchronizer delays a reset by two
cycles and keeps its length. The deepest chain in the core needs the reset at
four ``clk`` edges: three enable flops, each behind the gate that the one
before it opens (the run gate, the output stage gate and the output unit's
count gate), and then ``match_count`` behind the last gate. One more cycle
covers a port change close to an edge: 5 ``clk`` cycles. In the control
domain the gate enable flops and then the registers behind them need two
edges, 3 ``ctl_clk`` cycles with the same allowance.

A core reset alone empties the queue, the tags and the pipeline, lowers
``match_in_ready`` and withdraws any offered result, and the registers keep
their values. A control reset alone returns the registers to their reset
values, ``ENABLE`` falls, and the core drains with its queue intact. The
copies of the register sets protect every load in progress (review finding
R9).

In ``shift`` mode both clock ports carry the 100 MHz test clock, ``scan_en`` is
1 and the resets are held inactive. Chains hold at most 400 flops and one
clock domain each, and they are stitched by location after placement. Every
clock gate takes ``scan_en`` on its test enable.

Clock gating and power
----------------------

At least 90% of the head's own flops sit behind integrated clock gates. The
gates are coarse per unit and finer per group of eight lanes. Every gate
enable comes straight from a flop computed one cycle ahead and replicated per
lane group, since an enable must meet its setup at the gate's early clock.
Operand isolation holds the multiplier operands through their gates and never
adds logic inside a lane's accumulate loop.

The pass-through's 580 flops are clocked in every run. They are about a
quarter of the full-rate flop clock load, so they count in the idle budget
(review finding R11). Each stage is one compact bank on its own short leaf.
The testbench has three sustained runs for power: full rate (a match offered
every frame with tiles resident), quarter rate, and idle (clocks running, no
matches), all with the NoC inputs constant. Idle must stay within 15% and
quarter rate within 40% of the full-rate standard-cell power.

Power runs
~~~~~~~~~~

``make power`` runs the bench's three runs on the netlist of the final
layout and reads the activity over a 4,000 ns window in the middle of each
run, at TT with extracted parasitics and the clock tree. Standard-cell power
is everything but the SRAMs, with the two clock root nets from the ports
added. The ratios use standard-cell power alone, since the SRAMs' Liberty
views are typical only and give nearly constant power. SRAM power, and with
it the total, is an estimate.

.. list-table:: Power runs on the final layout (run r36, release 1.2)
   :header-rows: 1

   * - run
     - total (mW, estimate)
     - standard cells (mW)
     - SRAMs (mW, estimate)
     - standard cells against full rate
     - limit
   * - ``test=full_rate``
     - 46.109
     - 22.117
     - 23.992
     - 100%
     -
   * - ``test=quarter_rate``
     - 32.640
     - 8.652
     - 23.988
     - 39.1%
     - at most 40%, met
   * - ``test=idle``
     - 26.298
     - 2.312
     - 23.986
     - 10.5%
     - at most 15%, met

Release 1.1's layout gave 23.143, 9.253 (40.0%) and 2.720 mW (11.8%) of
standard-cell power in the same runs (run r24).

The head's own flops behind clock gates are 7,729 of 7,828 (98.7%) (limit at least 90%,
run r36). The 99 ungated ones run on the free-running clocks in the weight
store (36), the tile gather (18), the registers (15), the output and its
FIFO (15), the sequencer (6), the queue (5), the AXI reader (3) and the tile
buffers (1). With the 580 pass-through flops and the 4 synchronizer flops
counted, 91.9% of all flops are gated.

Before the stage gates, quarter rate was 43.1% of full rate (run r09),
because a match is in flight for five frames (134 cycles), so at one match
every four frames the pipeline never emptied, and the sequencer's run gate
was open in half of every frame. The four stage clock gates (see *RTL
freeze*) open only in frames that hold a match at their stage, which gave
39.1% at placement (run r11) and 40.0% on the final layout (runs r20, r23
and r24): the clock tree, the hold buffers and the ECO's repair buffers add
power that runs in every frame. Release 1.1 met the limit with no margin.
Release 1.2's lighter clock trees (runs r29 and r30) took idle from 2.720 to
2.312 mW and quarter rate to 39.1% (run r36). The aim of 37% is not reached
(see *Power by part*).

Power by part
~~~~~~~~~~~~~

``make power-breakdown`` splits the standard-cell power of the three runs by
part from the same activity and parasitics. A clock cell with no gate above
it belongs to the trunk when some gate lies below it and to a free-running
branch otherwise. A logic cell belongs to the unit of the nearest register,
SRAM or output port that it feeds. Excess is quarter rate less idle plus a
quarter of (full rate less idle).

.. list-table:: Standard-cell power by part on the release 1.1 layout (mW, run r28)
   :header-rows: 1

   * - part
     - full rate
     - quarter rate
     - idle
     - excess
   * - clock trunk, root nets included
     - 0.731
     - 0.731
     - 0.731
     - 0.000
   * - clock branches to free-running registers and SRAMs
     - 0.882
     - 0.882
     - 0.882
     - 0.000
   * - clock gates and the trees below them
     - 3.536
     - 1.238
     - 0.108
     - 0.273
   * - flops on gated clocks
     - 5.408
     - 1.785
     - 0.085
     - 0.369
   * - own flops on free-running clocks
     - 0.119
     - 0.120
     - 0.119
     - 0.001
   * - pass-through and synchronizer flops
     - 0.757
     - 0.757
     - 0.757
     - 0.000
   * - hold repair buffers
     - 0.336
     - 0.053
     - 0.000
     - -0.031
   * - slew and setup repair buffers
     - 2.237
     - 0.625
     - 0.000
     - 0.066
   * - port buffers and scan enable tree
     - 0.071
     - 0.004
     - 0.000
     - -0.014
   * - logic, correlator
     - 3.830
     - 1.318
     - 0.000
     - 0.361
   * - logic, network engine
     - 4.435
     - 1.459
     - 0.000
     - 0.350
   * - logic, every other unit
     - 0.777
     - 0.253
     - 0.000
     - 0.061
   * - leakage
     - 0.027
     - 0.028
     - 0.039
     - -0.008
   * - total
     - 23.143
     - 9.253
     - 2.720
     - 1.427

The excess does not come from work that the quarter-rate run wastes. Per
match the core's gates pass the same number of clock edges in both runs
(25.2 and 24.4 cycles for a lane gate of the engine, run r28). The full-rate
window holds 115 matches in 152 frames, because its case loads tiles while
it runs, and the quarter-rate window holds 39. Quarter rate therefore does
0.339 of the full-rate work, and its power lies 0.39 mW below idle plus that
share. With the work per match fixed, quarter rate reaches 37% of full rate
only when 1.095 mW leaves every run, and a saving on the work per match
raises the ratio. Of idle's 2.720 mW, the pass-through flops take 0.753 mW
and the clock trunk and free-running branches 1.613 mW (run r28).

On release 1.2's layout the same split gives the trunk 0.505 mW, the
free-running branches 0.722 mW and the gated branches 2.889, 1.014 and
0.091 mW at full rate, quarter rate and idle, with 1.389 mW of excess in
all (run r36). The windows hold the same 115, 39 and 0 matches, so the
ratio is still set by the work per match and by what runs in every cycle.

Timing plan
-----------

Every stage is sized for about 700 ps of logic and wire at SS (review finding
R13). The table derives this from the 937.5 ps core period, with the flop
figures of the kit's SS scan flop and the constraints' uncertainty and
derates. About 100 ps of each register's clock path, the last buffer level
and its gate, is not shared between launch and capture.

.. list-table:: Period budget of a core register-to-register path at SS
   :header-rows: 1

   * - item
     - ps
   * - core period
     - 937.5
   * - setup uncertainty
     - -28
   * - scan flop setup (20 to 40)
     - -40
   * - 10% of the unshared clock path (5% late on launch, 5% early on
       capture)
     - -10
   * - scan flop clock to output (105 to 125), 5% late
     - -131
   * - left for logic and wires with their 5% late derate
     - 728
   * - logic and wires at nominal delay (728 / 1.05)
     - 694

.. list-table::
   :header-rows: 1

   * - path
     - stage plan
   * - SRAM read to correlator
     - SRAM output straight into an operand register beside the multipliers
   * - multiplier
     - one stage per 8 x 8 product, in the correlator and in the lanes
   * - adder tree
     - 32 products to one sum in two stages
   * - lane accumulate
     - a 24-bit add in a one-cycle loop with only the bias preload mux
   * - requantizer
     - product in carry-save form, then the 40-bit add, then shift, round and
       saturate
   * - gate enables
     - a flop per gate, computed one cycle ahead
   * - control to core
     - one core period, register to register, with the trees matched within
       20 ps and 20 ps of port skew in the uncertainty

An SRAM read starts from the macro's clock pin, not from a flop. The SRAMs'
typical clock-to-output is 218 ps, or 240 ps with the 10% derate, and the
SRAMs' setup and hold are 50 ps each. The read path therefore has about
600 ps for the hop into the operand register.

Long paths are fixed in the RTL while that is cheap. The trial target is
placed setup slack at SS in ``func``, with scan flops, clock gates, 5% OCV
and uncertainty, no worse than about -47 ps (5% of the period). SLVT cells
stay at or below 32% of all cells. The first placed netlist has none, and
neither has the final layout (run r09).

Uncertainty and derates
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - paths
     - setup uncertainty (ps)
     - hold uncertainty (ps)
     - period timed (ps)
   * - ``clk`` to ``clk``
     - 28
     - 8
     - 937.5
   * - ``ctl_clk`` to ``ctl_clk``
     - 56
     - 8
     - 1875
   * - ``ctl_clk`` to ``clk``
     - 48 (28 and the 20 ps port skew)
     - 28 (8 and the 20 ps port skew)
     - 937.5
   * - ``clk`` to ``ctl_clk``
     - 76 (56 and the 20 ps port skew)
     - 28 (8 and the 20 ps port skew)
     - 937.5
   * - both clocks in ``shift``
     - 28, and 48 between the clocks
     - 8, and 28 between the clocks
     - 10,000

Cells and nets are derated by 5% each way (0.95 early, 1.05 late). The SRAMs
are derated by 10% each way, because their Liberty views are typical only.

Hold margins
~~~~~~~~~~~~

Hold is checked at SS, TT and FF with the uncertainties above. Repair after
the tree and after global routing aims at 10 ps beyond them, on estimated
wires, so that extraction can take up to 10 ps without a miss. Each SRAM
input needs 50 ps of hold at every corner, against a clock that reaches the
macro about as late as the registers, so the size budget carries about five
hold buffers per SRAM input (review finding R14).

After routing, the ECO stage repairs hold on the extracted wires with a
5 ps margin and routes the design again (run r22). The new wires took up to
6 ps of that margin: one input path, ``m_axi_rdata[248]`` into the AXI
reader's beat register, came out at -0.32 ps at FF in sign-off. The Vt trim
then gives low-threshold logic cells on paths with less than 2 ps of hold
their regular-threshold twins of the same size and pin shapes, where setup
keeps 5 ps; it swapped three AND gates on that path and its neighbours
(run r23). The signed-off hold slack of the final layout is in the README.

Floorplan
---------

The outline was chosen from the trial netlist at a starting utilization of
54%, counted as cells at scan-flop size plus macros over the core, and an
aspect ratio of about 1.6 with the long sides north and south (section
*Outline*). It is fixed: the flow's configuration gives the core, and the
scripts derive every position from the outline by rule.

- The six tile SRAMs (16.72 x 84 um each, pins on the M4 left edge) form one
  row across the east part of the core. From west to east: B tile 0, B tile 1
  and the A tile. Each tile's halves face each other (MY and R0) across a
  12 um channel that holds the tile's write logic.
- A north band of rows lies above the row and a south band below it. The
  north band holds the pass-through's first stage and port buffers. The south
  band lies under the SRAMs' read pins and is meant for the correlator and the
  tile gather.
- The weight SRAM (33.25 x 46.8 um) sits west of the row beside the network
  engine, top-aligned with the row. The queue SRAM (16.72 x 21.6 um) sits
  near the west edge beside the match ports.
- Pins: ``noc_in`` on the north edge and ``noc_out`` on the south edge, each
  bit's output below its input, on M5 over the SRAM row. ``m_axi_*`` sit on
  the east edge in the south band. The match streams, ``s_axil_*``, scan,
  clocks and resets sit on the west edge, with the clocks and resets in its
  middle.
- Every macro has a 1.08 um halo and sits on the placement grid. Soft
  blockages of 8 um cover the mouths of the channels.
- Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5
  (5.4 um pitch), M6 (5.4 um) and M7 (10.8 um), and M8 and M9 straps at
  21.6 um that carry the VDD and VSS pins on M9. SRAM supply pins on M4 are
  strapped on M5 at 2.7 um.

Outline
~~~~~~~

The outline was derived from the trial netlist as follows (floorplan of runs
r03 and r09, which are identical):

- Cells at scan-flop size take 9,511.4 um2 and the eight SRAMs 10,344.1 um2,
  19,855.5 um2 in all.
- At 54% the core needs 36,769 um2.
- For a height of 0.625 times the width, the height is
  sqrt(36,769 x 0.625) = 151.6 um. It is rounded to 70 rows of 2.16 um,
  151.200 um, so that rows and M4 tracks fit exactly.
- The width is 36,769 / 151.2 = 243.2 um, rounded to 563 sites and M5 tracks
  of 0.432 um, 243.216 um.
- The core of 36,774.3 um2 is filled to 54.0%. A margin of 2.16 um on every
  side gives the die of 247.536 x 155.520 um (1.59 : 1).

The tile row follows from the core. Six SRAMs of 16.72 um, three channels of
12 um and two gaps of two halos between the pairs make 140.7 um on the site
grid, from x = 103.6 to 244.3 um. The row is 84 um tall. Its lower edge is placed 16 um
plus its height below the top of the core and rounded down to the 2.16 um
grid of the macros, so the north band is 17.52 um and the south band takes
the remaining 49.68 um.

At RTL freeze this outline was fixed. The flow's configuration sets the core
(``CORE_SIZE``), the floorplan check in CI compares die and core with this
table exactly and fails on any other outline, and the sign-off configuration
holds the die area as a goal:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 247.536
     - 155.520
     - 38,496.8
   * - core
     - 243.216
     - 151.200
     - 36,774.3

Densities by region
~~~~~~~~~~~~~~~~~~~

The density of each region at placement is the measure of review finding
R10. A budget leaves room for what the layout adds after placement: the clock
trees, the hold buffers on the SRAM inputs and timing repair. From placement
to the routed layout of run r09 the cell area, fill and decap left out, grew
from 9,731.9 um2 to 10,466.3 um2, by 7.5%.

.. list-table::
   :header-rows: 1

   * - region
     - budget at placement
     - placement (runs r03 and r09)
     - with 7.5% growth
   * - north band
     - 30%
     - 6.7%
     - 7.2%
   * - south band
     - 60%
     - 27.6%
     - 29.7%
   * - west part
     - 65%
     - 51.2%
     - 55.0%
   * - each tile channel
     - 60%
     - 33.1 to 48.3%
     - 35.6 to 51.9%
   * - core
     - 54% at the floorplan
     - 39.3% of the rows (cells only)
     - 42.5% of the rows after routing (run r09)

Every region is within its budget. The netlist after the freeze places the
same way (run r22, ``build/krh/reports/regions.txt``): north band 6.8%,
south band 27.6%, west part 51.4%, tile channels 38.9 to 48.9%, and 39.5%
of the rows in the core. The south band holds only 27.6% because 96% of the
correlator already lies there and in the tile channels, under the read
pins, while the tile gather belongs between the queue and the AXI reader in
the west part; a fence for the gather in the south band cost 4.3% of
wirelength and 42 ps of setup (run r16). The floorplan is kept, and review
finding R10 is closed with it.

Size
----

The first synthesis at ``LANES`` = 32 has 72,635 cells (run r01), against a
planned 42,700. None of the allowed values of ``LANES`` comes near 50,000:
16 lanes would leave about 62,000 cells and miss the throughput of 28 cycles
per match, and 48 lanes would give about 83,000. ``LANES`` stays at 32. The
counts by unit are in run r01.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. From then on an
RTL change needs a reason from a report, a review finding or a failing test,
and its commit message names that reason. Line and branch coverage (at least
90% each) runs in CI from the same commit. The outline above is fixed with
the RTL (section *Outline*).

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Each change below was made for the reason given, and its commit message
names the same reason.

- The sequencer gates the correlation and layer 1, the layer 1
  requantizer, layers 2 and 3, and the output stage with four clock gates
  that open only in frames holding a match at that stage. Each enable is
  one flop on the run clock. The requantizer indices and the weight address
  hold between their events. Reason: quarter-rate power was 43.1% of full
  rate against at most 40% (run r09), because the core's control flops and
  capture multiplexers were active in every frame (run r11).
- The AXI reader's data register takes the error mask and the idle zeros
  one cycle ahead, and the beat word is a register, so the tile SRAMs'
  write data and beat address leave flops without a gate. Reason: one
  response-error flop gated all 256 data bits through a hold-buffered tree
  and missed setup at SS by 23.5 ps (run r09; run r12).

Synthesis also changed after the freeze (run r18): register arrays are mapped
to flops before the coarse pass and state encodings are kept, so that the
RTL comparison pairs registers by name. The RTL did not change for it.

The flow changed after the freeze as follows. None of these changes the RTL.

- Clock tree stage (commit e2fbee5, run r13): each clock gate is moved to
  the centre of its registers, leaf buffers are moved to their registers
  and long leaves split, each SRAM clock pin gets a buffer of its own beside
  the macro, and ``scan_en`` drives the test enables through a planned tree
  that the repairs after it treat as free. Reason: 107 clock pins over the
  60 ps slew limit at TT and 44 test-enable pins over the 0.32 ns data slew
  limit at SS (run r09).
- Power grid (commit c68af5a, run r17): the core M5 straps reach within
  0.81 um of the SRAMs, so that the rail along each lower macro edge keeps
  its via stacks. Reason: VSS dropped 1.76% against 0.98% on VDD (run r09).
- ECO stage between routing and the final stage (commits 4486278, 244ea4d,
  5d57099 and a2f1299, runs r20 and r21): on the routed database with
  extracted wires, the control tree is matched to the core tree again by
  removing or sizing its root pads, slew, setup and hold are repaired, and
  the design is routed again from its guides. Reason: on extracted wires the
  core tree arrived 39.0 ps before the control tree at SS, which broke
  review finding R12 and caused the hold misses between the clocks, and
  setup, hold and slew missed on paths that repair on estimated wires had
  passed (run r20).
- Vt trim after the ECO stage (commits 377b676 and ca4f754, runs r22 and
  r23): low-threshold logic cells on paths with less than 2 ps of hold
  become their regular-threshold twins of the same size and pin shapes,
  where setup through them keeps 5 ps; no cell moves and no wire changes.
  Reason: the ECO's full reroute left one input path at -0.32 ps of hold at
  FF in sign-off (run r22).
- Clock tree stage for release 1.2 (commits 55724ec and 33ac410, runs r29
  and r30): the trees are built from BUFx2 to BUFx8 with a BUFx8 root in
  place of BUFx4 to BUFx12, and the gate balancing buffers sit between each
  early gate and its branch instead of ahead of its clock pin. Reason: the
  trunk and the free-running branches took 1.61 mW in every cycle with a
  clock-pin slew of 26.1 ps against 60 ps, and idle power sets the
  quarter-rate ratio (run r28).

- Vt trim for release 1.2 (commit f84c82a, run r34): on a path that the
  ECO's setup repair left short at SS, each regular-threshold logic cell
  becomes its low-threshold twin of the same size and pin shapes, where hold
  through it keeps 2 ps at every corner. Reason: release 1.2's first routed
  ECO missed setup at SS by 6.22 ps on three endpoints (run r33).
  Then (commit f498e70, run r35) the launching register of such a path is a
  candidate too, where setup at its own data pins at SS stays at or above
  zero and hold there keeps 2 ps, and the pass works on every path below
  3 ps at SS. Reason: the last of the three paths held only low-threshold
  logic and missed on 42.5 ps of clock skew between the correlator's
  product and partial-sum branches (run r34); a faster launch register
  takes out the skew's effect without moving a cell or a wire.

Release 1.2 changed no RTL. The RTL changes that the power breakdown of run
r28 suggested, a clock gate at each SRAM and a match capture gate opened by
``match_in_valid``, were estimated at 0.13 and 0.16 mW and not made. Neither
brings quarter rate to 37%, the bench cannot see them, and the mutants stand
at their bar.
