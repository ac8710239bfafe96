r28: where quarter-rate power goes on the release 1.1 layout
============================================================

Run: ``flow/power_breakdown.tcl`` (now ``make power-breakdown``) on the
final database of run r24, whose ``6_final.def`` and ``6_final.v`` run r27
(release 1.1) rebuilt byte for byte, with the activity files and the
extracted SPEF of r24's ``make power``. Typical corner, four threads. The
same script ran on r24's clock-tree database (``5_cts.odb``) with the
placement estimate of parasitics, after ``make power
POWER_INPUT_DB=build/krh/5_cts.odb``, as the reference for the attempts of
runs r29 to r31, which are judged at the same stage.

Each part is internal and switching power; leakage is one part of its own.
A clock cell belongs to the trunk when no gate lies above it and some gate
below it, to a free-running branch when neither, and to the gated branches
otherwise. A logic cell belongs to the unit of the nearest register, SRAM or
output port that it feeds. Excess is quarter rate less idle plus a quarter
of (full rate less idle), as the release's aim defines it.

Breakdown (mW)
--------------

.. list-table:: Standard-cell power by part, final layout of run r24
   :header-rows: 1

   * - part
     - cells
     - full rate
     - quarter rate
     - idle
     - excess
   * - clock trunk, root to the gates, root nets included
     - 128
     - 0.731
     - 0.731
     - 0.731
     - 0.000
   * - clock branches to free-running registers and SRAMs
     - 99
     - 0.882
     - 0.882
     - 0.882
     - 0.000
   * - clock gates and the trees below them
     - 1,092
     - 3.536
     - 1.238
     - 0.108
     - 0.273
   * - flops on gated clocks
     - 7,729
     - 5.408
     - 1.785
     - 0.085
     - 0.369
   * - own flops on free-running clocks
     - 99
     - 0.119
     - 0.120
     - 0.119
     - 0.001
   * - pass-through flops
     - 580
     - 0.753
     - 0.753
     - 0.753
     - 0.000
   * - reset synchronizer flops
     - 4
     - 0.004
     - 0.004
     - 0.004
     - 0.000
   * - hold repair buffers (tree, global route, ECO)
     - 7,319
     - 0.336
     - 0.053
     - 0.000
     - -0.031
   * - slew and setup repair buffers
     - 4,996
     - 2.237
     - 0.625
     - 0.000
     - 0.066
   * - port buffers and scan enable tree
     - 1,513
     - 0.071
     - 0.004
     - 0.000
     - -0.014
   * - logic, correlator
     - 13,572
     - 3.830
     - 1.318
     - 0.000
     - 0.361
   * - logic, network engine
     - 27,177
     - 4.435
     - 1.459
     - 0.000
     - 0.350
   * - logic, first requantizer (``u_rq0``)
     - 2,333
     - 0.538
     - 0.176
     - 0.000
     - 0.041
   * - logic, every other unit and the output ports
     - 14,429
     - 0.239
     - 0.077
     - 0.000
     - 0.020
   * - leakage, every cell
     -
     - 0.027
     - 0.028
     - 0.039
     - -0.008
   * - total
     -
     - 23.143
     - 9.253
     - 2.720
     - 1.427

The totals equal those of ``make power`` in run r24 to the last digit.
Every gate hangs straight on the trunk; none is nested under another.

The windows do not hold the rates that their names give
--------------------------------------------------------

The take strobe's activity counts the matches that each window holds::

    full_rate       115 matches in 152.4 frames   75.5%
    quarter_rate     39 matches in 152.4 frames   25.6%
    idle              0 matches in 152.4 frames    0.0%

The full-rate case loads tiles while it runs (98 read bursts over the run),
and the frames in which the head waits for a tile take no match. The AXI
read master's gates are open in 24 to 26% of the full-rate window and in
none of the quarter-rate window. The quarter-rate window therefore holds
0.339 of the full-rate window's work, not 0.25.

Per match the core works the same in both runs. The lane gates of the
network engine pass 67.9% of the clock edges at full rate and 22.3% at
quarter rate, which is 25.2 and 24.4 cycles per match. The correlator's
gates give 25.2 and 24.5. The flops on gated clocks (0.330 of full rate at
quarter rate), the correlator's logic (0.344) and the engine's logic (0.329)
all follow the matches. The excess of 1.427 mW is the 0.089 of extra work
per window (1.8 mW at 20.4 mW per window of full-rate work) less the tile
loads that the quarter-rate window does not hold. Counted at 0.339, the
quarter-rate run lies 0.39 mW below idle plus its share of the work.

The stage gates open for whole frames, and two of them are open longer per
match at quarter rate than at full rate (``u_layer23_gate`` in 75.0% of the
quarter-rate cycles, ``u_layer1_gate`` in 50.0%). Their branches hold 68
registers and 0.05 mW. The run gate is open in every quarter-rate cycle,
because a match is in flight for five frames and one arrives every four. Its
branch holds 57 registers and 0.10 mW.

What sets the ratio
-------------------

Quarter-rate power is idle power plus the work of 39 matches, and full-rate
power is idle power plus the work of 115 matches and the tile loads. With
the work per match fixed, quarter rate reaches 37% of full rate only when
every run loses 1.095 mW that does not depend on matches:

    (9.253 - x) <= 0.37 (23.143 - x)  gives  x >= 1.095 mW

A saving on the work per match raises the ratio, since the full-rate window
holds three times the matches of the quarter-rate window. A saving of a
fraction r of the work needs x >= 1.095 + 1.62 r mW.

The power that does not depend on matches is idle's 2.720 mW:

- clock trunk, 0.731 mW: 44 BUFx12 (38 of them the tree builder's delay
  buffers at 5.4 uW each), 22 BUFx8, 53 gate balancing BUFx4 ahead of the
  gates' clock pins and the control root pads;
- free-running branches, 0.882 mW: 29 BUFx12 and 70 BUFx8 to the
  pass-through, the 99 own free-running flops and the eight SRAM clock pins
  (25 fF each);
- pass-through flops, 0.753 mW, which the specification keeps on the
  free-running clock;
- own flops on free-running clocks, 0.119 mW;
- the match capture gate, open in 99.9% of the idle cycles because it opens
  while ``match_in_ready`` is high, 0.079 mW with its flops;
- leakage, 0.039 mW.

Without the pass-through flops that is 1.97 mW, of which 1.095 mW would have
to go. In the trunk and the free-running branches, buffer internal power is
0.80 mW and the switching of the clock nets 0.81 mW. The clock-pin slew is
26.1 ps at TT against 60 ps (run r24), so the buffers are larger than slew
needs. A BUFx12 takes 5.4 uW, a BUFx8 3.6 uW and a BUFx4 1.9 uW of internal
power at 1.0667 GHz and TT, each nearly independent of its load.

Planned changes
---------------

Written before any netlist was built; each is judged at the clock-tree stage
against r24's own clock-tree database (22.973, 9.254 and 2.799 mW, 40.3%).

.. list-table::
   :header-rows: 1

   * - change
     - estimated saving
     - timing cost
   * - tree of BUFx2 to BUFx8 with BUFx4 leaves, in place of BUFx4 to BUFx12
       (run r29)
     - 0.35 mW in every run from trunk and free-running branches; about
       1 mW at full rate from the gated branches; ratio about 39%
     - about 80 ps more insertion delay; the control root needs more pads
   * - gate balancing buffers behind the gates instead of ahead of them
       (run r30)
     - 0.1 to 0.25 mW in every run, depending on how many the tree needs
     - the gates' enables meet setup at a clock up to 320 ps earlier; each
       comes from one flop
   * - no latency balancing by the tree builder, the gated branches
       balanced behind their gates alone (run r31)
     - the trunk's delay buffers, 0.15 to 0.2 mW in every run
     - free-running registers and SRAMs earlier against gated registers:
       more hold repair
   * - SRAM clock gates in the wrappers (not built)
     - 0.13 mW
     - an RTL change that the locked bench cannot see, with the mutants at
       their bar (26 of 30 and 14 of 20, run r24) and the SRAM clock pins'
       tree handling to rework
   * - match capture gate opened by ``match_in_valid`` (not built)
     - 0.08 to 0.16 mW
     - a port-to-gate-enable path, and a change to the capture of review
       finding R2

Together the planned changes reach about 0.7 mW of the 1.095 mW. The aim
cannot be met by them, and the three flow changes are tried to find how
much of it they give.

What was not examined: the SRAM power, which the typical-only views give as
nearly constant; the power at SS or FF; other windows of the same runs.
