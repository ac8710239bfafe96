# Quartzite-KRH

Quartzite-KRH (`krh`) is the keypoint refinement head of an AR tracking SoC.
For every coarse match it correlates the 32-channel INT8 descriptor at the
image-A keypoint with a 5 x 5 window in image B, runs the 25 correlations
through a 25-16-16-4 INT8 network, and returns a subpixel position, a
log-variance and a rescaled score. It is one flat ASAP7 macro with a
1.0667 GHz core clock, a 533 MHz control clock and eight SRAMs.

<img src="doc/images/krh_final_r37.png" width="480" alt="routed krh: SRAM row in the east, logic in the west and south">

## Release 1.3: the outline fixed in the flow

This is release 1.3 of `krh`. **It is signed off.** Its figures come from
run r37: one uninterrupted `make signoff NUM_THREADS=12` from a clean
checkout of commit 7ace1a7, in a folder beside the specification's locked
limits and bench so that sign-off's `lock` check is judged, with an empty
HOME, a plain PATH and a plain `build/` folder, from 13:57 to 17:54 UTC
(3 hours 57 minutes). The run built every stage from synthesis to GDS, the ECO
stage, the Vt trim, the whole `signoff run signoff/krh.toml --record`,
every own check with its broken-input run, the power runs with their
breakdown, the hand-off views, their comparison with the block's port
timing and their check in a chip timer. Its sign-off ended in
`SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with `signoff: every part ran to its end`. The release
bars, `signoff run signoff/krh.toml --release` on the same layout, ended in
`SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (`lock` and `record` passing).
The release commit carries the tag `v1.3`; it differs from commit 7ace1a7
only in documents, run records and the layout picture (the same image data
as run r36's). No RTL changed since release 1.1, and the bench is held as
locked.

What changed since 1.2, and why:
- The flow's configuration fixes the core at 243.216 x 151.200 um
  (`CORE_SIZE`), so the die is 247.536 x 155.520 um whatever the netlist;
  the floorplan stage no longer derives the outline from the synthesized
  cell area, and stops if `CORE_SIZE` is missing or off the site and row
  grid. Why: the outline is fixed at RTL freeze (specification,
  *Floorplan*), and the derivation kept the die only while the netlist
  stayed within a window of 35 um2; a netlist 36 um2 smaller would have
  moved every macro and pin to a die 0.432 um narrower with every check
  passing.
- `make ci` compares the die and the core with the fixed outline exactly,
  in database units (`ci-floorplan`), and shows that check failing on an
  outline 0.432 um narrower (`ci-floorplan-broken`).
- The interface note, the specification, the frame schedule and the review
  table state four behaviours as the RTL has them (the `ERR_INFO` clear as
  a core command, `STOPPED` following the queue's head register, the gated
  input capture register, the minimum reset lengths derived once) and nine
  rules that a user needed (the B buffer a tile load replaces, the error
  capture after a clear, writes to read-only registers, the end of
  `SETs_USED`, `TILE_COUNT` and tiles outside the map, the latency of a
  core access, set rewrites and weight updates while `ENABLE` is 1, and
  `ENABLE` cleared at a take).

The hand-off of release 1.3 has the layout of release 1.2: every figure of
run r36's record (commit f498e70) and of runs/signoff.csv came out the same
in run r37, commit 7ace1a7 (run r37 record).

Open after release 1.3 (each a project row of signoff/pending; details
under *What is closed and what is open*): the quarter-rate aim, the
full-rate window of the power runs, the views' port wire, the alignment of
the two clocks at the pins, the cell count, the two power-only mutants, the
ECO's full reroute, the reset ports' arcs, the views' single-value arcs and
the chip-level work not run here.

The picture at the top is the final layout of run r37, commit 7ace1a7
(flow/picture.py on its final database).

## Release 1.2: clock power and the timing views in a chip timer

Release 1.3 above supersedes this release; both have the same layout.

This is release 1.2 of `krh`. **It is signed off.** Its figures come from
run r36: one uninterrupted `make signoff NUM_THREADS=12` from a clean
checkout of commit f498e70, in a folder beside the specification's locked
limits and bench so that sign-off's `lock` check is judged, with an empty
HOME, a plain PATH and a plain `build/` folder, from 03:08 to 06:19 UTC
(3 hours 11 minutes). The run built every stage from synthesis to GDS, the ECO
stage, the Vt trim, the whole `signoff run signoff/krh.toml --record`,
every own check with its broken-input run, the power runs with their
breakdown, the hand-off views, their comparison with the block's port
timing and their check in a chip timer. Its sign-off ended in
`SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with `signoff: every part ran to its end`. The release
bars, `signoff run signoff/krh.toml --release` on the same layout, ended in
`SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (`lock` and `record` passing), and again at the documents commit
673b41a with the same verdict. The release commit carries the tag `v1.2`; it differs
from commit f498e70 only in documents, run records, the layout picture,
runs/signoff.csv (as run r36 wrote it) and the project rows of
signoff/pending. No RTL changed since release 1.1, and
the bench is held as locked.

What changed since 1.1, and why:
- The clock trees are built from BUFx2 to BUFx8 in place of BUFx4 to
  BUFx12, and the gate balancing buffers sit behind the gates, where they
  switch only while a gate is open (runs r29 and r30, commits 55724ec and
  33ac410). Why: the power
  breakdown of the release 1.1 layout (run r28, commit 505ec77,
  `make power-breakdown`)
  put 1.61 mW of idle power in the clock trunk and the free-running
  branches, at a clock-pin slew of 26.1 ps against 60 ps, and idle power
  sets the quarter-rate ratio.
- The Liberty views are read in OpenSTA as the cell of a one-instance
  wrapper at SS and FF (`make views-sta`, a part of `make signoff`, seen to
  fail on two altered views). It found two errors of the arc writer in
  release 1.1's views (run r32, commit a107974), now corrected: clock-to-output tables were
  matched at 5 fF where every timer adds the output pin's own capacitance,
  so output hold from the min views was optimistic by up to 91.5 ps at SS,
  and the two arcs between the clocks counted one clock from the other's
  pin (43.0 ps at SS). **Release 1.1's Liberty views carry both errors and
  should not be used for hold or for the `ctl_clk` scan chain.** The views
  of run r36 (commit f498e70) pass `views-sta` and `views-compare` at every
  arc.
- The Vt trim after the ECO also speeds up paths that the ECO left short
  of setup at SS: regular-threshold logic cells and the launching register
  become their low-threshold twins of the same size and pin shapes, where
  hold keeps 2 ps (runs r34 and r35, commits f84c82a and f498e70). Why:
  release 1.2's first clean-checkout run (run r33, commit 49c6b4e) missed setup at SS by 6.22 ps on three
  correlator endpoints, the last of them on 42.5 ps of clock skew between
  two gated branches. In run r36 the trim swapped 20 cells, and setup at SS
  went from -6.22 to +3.4 ps with hold unchanged (+2.1 ps at SS, +1.7 ps at
  FF).

| standard-cell power, final layout | release 1.1 (run r27, commit 0faa65b) | release 1.2 (run r36, commit f498e70) |
|---|---|---|
| full rate | 23.143 mW | 22.117 mW |
| quarter rate | 9.253 mW, 40.0% | 8.652 mW, 39.1% |
| idle | 2.720 mW, 11.8% | 2.312 mW, 10.5% |
| own flops gated | 98.7% | 98.7% |

Full-rate and idle power are below release 1.1's, and 98.7% of the head's
own flops are gated. The quarter-rate aim of 37% is missed after three
attempts on the clock tree (runs r29 to r31, commits 55724ec and 33ac410
and a branch not taken), and the row `quarter_rate_aim` stays open. The
quarter-rate window holds 39 matches and the full-rate window 115, since
the full-rate case loads tiles while it runs, so quarter rate does 0.339 of
the full-rate work and its power follows the matches (runs r28 and r36,
commits 505ec77 and f498e70).
With the work per match fixed, 37% needs about 1.1 mW off every run (run
r28, commit 505ec77), and a saving on the work per match raises the ratio. A tree without the builder's
latency balancing reached 38.4% at the tree stage but missed input setup
into the free-running registers by 83 ps (run r31, a branch not taken).



## Release 1.1: timing models from the block's own timing

Release 1.2 above supersedes this release. Its Liberty views carry the two
errors that release 1.2 corrects.

This is release 1.1 of `krh`. **It is signed off**. Its figures come from
run r27: one uninterrupted `make signoff NUM_THREADS=8` from a clean
checkout of commit 0faa65b, in a folder beside the specification's locked
limits so that sign-off's `lock` check is judged, with an empty HOME, a
plain PATH and a plain `build/` folder, from 15:04 to 19:03 UTC (3 hours
59 minutes). The run built every stage from synthesis to GDS, the ECO
stage, the Vt trim, the whole `signoff run signoff/krh.toml --record`,
every own check with its broken-input run, the power runs, the hand-off
views and their comparison with the block's port timing. Its sign-off
ended in
`SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(`lock` passed: the one locked file is unchanged), with
`signoff: every part ran to its end` and runs/signoff.csv rewritten
unchanged. The release bars, `signoff run signoff/krh.toml --release` on
the same layout, ended in
`SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(`lock` and `record` passing), and again at the documents commit
eba3b60 with the same verdict. The release commit carries the tag `v1.1`;
it differs from commit 0faa65b only in documents, run records, the layout
picture (the same image data) and the project rows of signoff/pending.

Release 1.1 changes only the hand-off timing models and two report lines;
the RTL, the layout, its flow stages and every limit stay as in release
1.0. Every timing, power and layout figure of run r27 equals that of run
r24: the final DEF and netlist are byte for byte r24's, and the GDS differs
only in its time stamps (run r27 record).

What changed since 1.0, and why:
- The Liberty views' port arcs are written from the block's own port
  timing (`flow/view_arcs.py` from `make port-slacks`): the specification's
  BUFx4 on every input, the clock ports included, 5 fF on every output, the
  constraints' derates and the reference register of the port budgets.
  Each corner also gets a min view (`krh_ss_min.lib`, `krh_ff_min.lib`,
  for `read_liberty -min`) whose clock-to-output comes from the hold paths.
  Why: OpenSTA's model writer leaves the derates out, and release 1.0's
  views were optimistic on the inputs by up to 130.3 ps of setup and
  56.7 ps of hold at SS; the parts are traced in run r25
  (`make model-trace`) and in the integration notes.
- `make views-compare`, now a part of `make signoff`, checks every port arc
  of the four views against the block's port timing and fails on an arc
  optimistic by more than 0.01 ps; `make views-compare-broken` shows it
  failing on two altered views. In run r27 all four views pass at every
  compared arc (1,404 input setup and 1,404 input hold arcs a view, and
  918 clock-to-output arcs), the broken views fail at both altered arcs,
  and the integration notes' model margins equal the block's slacks on
  every interface and check at SS and FF.
- The ECO report and the final stage's log give the routed signal wire
  length in um (`flow/wire_length.py`): 502,165.4 um before the ECO and
  502,519.3 um after it (run r27), in place of a count of wire-encoding
  entries.

Still open in release 1.1 (each a project row of signoff/pending, which
sign-off does not judge; details under *What is closed and what is open*):
the cell count, the quarter-rate aim, the two power-only mutants, the ECO's
full reroute, the reset ports' arcs, the views' single-value arcs and the
untraced model-writer difference, and the chip-level work not run here.

## Release 1.0

Release 1.1 above supersedes this release; both have the same layout.

This is release 1.0 of `krh`, handed to chip integration from the final
layout of run r24. **It is signed off**. Run r24 is one uninterrupted
`make signoff NUM_THREADS=8` from a clean checkout of commit b69ae73, with
an empty HOME and a plain `build/` folder: every stage from synthesis to
GDS, the ECO stage, the Vt trim, the whole
`signoff run signoff/krh.toml --record` and every own check, in 3 hours
10 minutes. Its sign-off ended in
`SIGNOFF PASS krh: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`,
and the release bars, `signoff run signoff/krh.toml --release` on the same
layout, ended in `SIGNOFF PASS krh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`
(with `record` passing against runs/signoff.csv, which the run rewrote
unchanged). The project's own checks pass on the same layout: scan flush,
reset simulation, own layout checks and their broken-input runs, the three
power runs and the hand-off views with their read-back (run r24).
signoff/pending holds no sign-off row. It lists every open item below as
one of the project's own rows (key `project:...`), with its figure and run,
which sign-off does not judge: the cell count, the quarter-rate aim, the
two power-only mutants, the timing models' input margins, the ECO's full
reroute, the two wire-count report lines and the chip-level work not run
here. The release commit carries the tag `v1.0`; it differs from commit
b69ae73, which run r24 built, only in documents, run records, the project
rows of signoff/pending and the port-slack report (`make port-slacks`),
which `make signoff` does not run. In the same work
area at commit 0f0b8b4, `make signoff` rebuilt no stage (every content
stamp held) and passed again (run r24 record).

The flow after the freeze (see the specification, *RTL freeze*) adds four
stage clock gates for quarter-rate power (run r11), registered tile write
data (run r12), register arrays mapped before synthesis so that the `rtl`
check pairs every register (run r18), clock leaves beside their registers
with a buffer at each SRAM clock pin and a planned scan-enable tree (run
r13), a new SRAM grid halo (run r17), an ECO stage after routing that
matches the control tree to the core tree again and repairs slew, setup and
hold on extracted wires (runs r20 to r22), and a Vt trim after it (runs r22
and r23).

## Targets and measured results

Figures from run r37 (commit 7ace1a7, release 1.3's clean-checkout run)
unless a row names another run.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 937.5 ps at SS with OCV, setup | WNS +3.4 ps, correlator product to partial-sum register; +165.1 ps at TT, +224.9 ps at FF | r37, 7ace1a7 |
| hold at SS, TT and FF, both modes | +2.1 ps at SS (`scan_in[15]` in shift), +3.9 ps at TT, +1.7 ps at FF (`m_axi_rdata[99]` into the read data register) | r37, 7ace1a7 |
| control and core trees within 20 ps at SS and FF | control tree 7.6 ps after the core tree at SS, 3.6 ps before it at FF (mean arrivals, sign-off extraction) | r37, 7ace1a7 |
| clock-pin slew at TT at most 60 ps | 35.9 ps; 0 of 8,412 pins over 60 ps | r37, 7ace1a7 |
| data slew at most 320 ps | worst 310.7 ps at SS (`u_noc.noc_out[77]_reg/D`), 0 pins over | r37, 7ace1a7 |
| one match every 28 cycles with tiles resident | 28 cycles per match | r37, 7ace1a7 (bench) |
| results bit-exact against the model | bench 16 of 16 items; gate-level bench 24 of 24 on the synthesized and final netlists | r37, 7ace1a7 |
| RTL against the final netlist | 447 of 447 outputs and every register's clock and reset proved; 7,868 of 8,495 next states proved, the rest from 64 random runs of 20,000 cycles with 0 differences | r37, 7ace1a7 |
| line and branch coverage at least 90% | 99.9% and 99.9% | r37, 7ace1a7 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic (at the bar) | r37, 7ace1a7 |
| about 50,000 cells | 70,377 at synthesis, 65,967 without buffers and ties (missed, see Open) | r37, 7ace1a7 |
| scan chains of at most 400 flops, one domain each | 24 chains, 313 to 352 flops (8,408); flush passes on the final netlist | r37, 7ace1a7 |
| starting utilization 54%, outline fixed at freeze | 247.536 x 155.520 um die (38,496.8 um2, the goal's limit), set by the flow's configuration and compared exactly in `make ci`; 56.7% of the core after routing | r37, 7ace1a7 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | r37, 7ace1a7 |
| idle power at most 15% of full rate | 10.5%, met (2.312 of 22.117 mW of standard-cell power) | r37, 7ace1a7 |
| quarter rate at most 40% of full rate | 39.1%, met (8.652 of 22.117 mW); the aim of 37% is missed (see Open) | r37, 7ace1a7 |
| at least 90% of the head's own flops gated | 98.7%, met (7,729 of 7,828) | r37, 7ace1a7 |
| static IR drop within 2% per rail | VDD 0.98%, VSS 0.89% | r37, 7ace1a7 |
| signal routing on M1 to M7, no DRC | 0 router violations; routing, DRC and LVS checks pass | r37, 7ace1a7 |
| timing models no more optimistic than the block | all four Liberty views agree with the block's port timing at every compared arc, tolerance 0.01 ps (`views-compare`), and read in OpenSTA as a one-instance wrapper at SS and FF they pass `views-sta` at every port once the measured clock-pin and driving-cell parts are taken out | r37, 7ace1a7 |
| sign-off (`signoff run signoff/krh.toml`) | SIGNOFF PASS: 28 passed with `--record`, `lock` judged and passing, 6 not applicable; with `--release`, SIGNOFF PASS: 29 passed, `record` passing | r37, 7ace1a7 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## What is closed and what is open

The commit of every run named below is in the run table in runs/ (for
release 1.3's run r37, commit 7ace1a7).

Closed:
- The specification, the interface note, the frame schedule, the
  integration notes and the review table are in doc/, with every
  post-freeze change and its reason (specification, *RTL freeze*) and every
  review case's status at this release.
- The bit-exact model (model/) writes the bench's cases (tests/cases/). The
  RTL is complete at full size with `LANES` = 32. The self-checking bench
  passes all twelve runs on the RTL and, from four start states, on the
  synthesized and final netlists (run r37, commit 7ace1a7).
- The flow runs from synthesis to GDS under make: floorplan, power grid,
  scan stitched by location, placement, clock trees with balanced gated
  branches, global and detailed routing, the ECO stage on extracted wires,
  the Vt trim, fill and the GDS stream, and the hand-off views (GDS, LEF,
  netlist, SPEF, SDC of both modes, Liberty at SS and FF, each corner in a
  session of its own), each read back in a fresh session. Since release
  1.1 the Liberty views' port arcs come from the block's own port timing,
  with a min view per corner, and `views-compare` checks every compared
  arc of the four views in `make signoff` (run r27). Since release 1.2
  `views-sta` reads the four views in OpenSTA as a one-instance wrapper at
  SS and FF and compares every port's slack with the block's own, and the
  arc writer's two errors that it found are corrected (runs r32 and r36).
- The routed wire length is reported in um in the ECO report and the final
  stage's log (run r27).
- Release 1.2's power work: `make power-breakdown` splits standard-cell
  power by part (run r28), and lighter clock trees with the gate balancing
  behind the gates took full-rate power from 23.143 to 22.117 mW, idle from
  2.720 to 2.312 mW and quarter rate from 40.0% to 39.1% (runs r29, r30 and
  r36).
- The Vt trim's setup pass: paths that the ECO leaves short of setup at SS
  get low-threshold logic cells and launching registers where hold keeps
  2 ps (runs r34 and r35).
- Release 1.2's clean-checkout run, beside the locked limits and bench so
  that `lock` is judged: `make signoff` with `--record`, then `--release`
  (run r36, commit f498e70), as for release 1.1 (run r27, commit 0faa65b).
- The outline fixed at RTL freeze is set in the flow's configuration
  (`CORE_SIZE`), and `make ci` compares die and core with it exactly and
  shows that check failing on an outline 0.432 um narrower; release 1.3's
  clean-checkout run gave release 1.2's layout with every figure unchanged
  (run r37, commit 7ace1a7).
- The interface note, the specification, the frame schedule and the review
  table state what the RTL does at the ports where they differed or were
  silent (commits e57954a and 776a3b1).
- Every miss of run r09 is closed at its cause: setup at SS (registered
  tile write data, run r12; ECO sizing, run r22), hold at every corner (ECO
  on extracted wires, Vt trim), clock-pin slew (26.1 ps at TT, none over
  50 ps; run r13), scan-enable slew (planned tree, run r13), the `rtl`
  pairing (arrays mapped before synthesis, run r18), quarter-rate power
  (stage clock gates, run r11), the VSS drop (grid halo, run r17), the
  control and core trees on extracted wires (ECO, runs r20 to r22), and the
  recorded run (runs/signoff.csv, written by run r23, rewritten unchanged
  by runs r24 and r27, and rewritten by run r36 for release 1.2's layout).
- `make ci` runs the function checks beside the layout lane, in 18.1
  minutes at 3 threads (run r15).

Open:
- Quarter-rate power is 39.1% of full rate, below the limit of 40% but
  above the aim of 37% (run r37, commit 7ace1a7), after three attempts on
  the clock tree (runs r29 to r31, commits 55724ec, 33ac410 and a branch
  not taken). The full-rate run's window holds 115
  matches in 152 frames and the quarter-rate window 39, so quarter rate does
  0.339 of the full-rate work, and 37% needs about 1.1 mW off every run
  (runs r28 and r37, commits 505ec77 and 7ace1a7). The bench and the power
  measurement are held as
  locked, so the full-rate window stays as it is (row `full_rate_window`).
- The timing views lack the port wire's delay on inputs (AXI4-Lite input
  setup up to 12.9 ps optimistic in a chip timer, where the block has
  262.7 ps of slack), and block sign-off places `clk` 40.4 ps after
  `ctl_clk` at the pins at SS, which chip integration must keep (run r37,
  commit 7ace1a7;
  integration notes, *Alignment of the two clocks*).
- The cell count is 40% above the planned size: 70,377 cells at synthesis,
  65,967 without buffers and ties (run r37, commit 7ace1a7). No allowed `LANES` value comes
  near 50,000 cells (run r01).
- Mutants pass at the bar (26 of 30 over all modules, 14 of 20 in control
  logic, run r37, commit 7ace1a7). Ten survivors change nothing that a bench at the ports
  can see, among them the two that change only power (the image-A tile read
  in every cycle, the gather's load gate held open): the bench may not
  reach inside the design, and the mutant netlist has no SRAM enable or
  gated clock left to count (run r15). No bench check was added for them.
- The ECO stage routes every signal net again from its guides (45.7
  minutes of detailed routing at 12 threads in run r36, 55.5 minutes at 8
  threads in run r24), since a route that kept the untouched nets' wires
  did not converge (run r21). The reroute moved hold by up to 6 ps (run
  r22) and setup at SS by 5.4 ps (run r33), and the Vt trim repairs such
  misses only where the path holds a cell or register that it can swap.
- The four setup arcs of `rst_n` and `ctl_rst_n` in each view stay as
  OpenSTA's model writer gives them and are not compared, since the
  constraints bound these asynchronous ports by `set_max_delay`, which no
  Liberty arc expresses (project row `reset_port_arcs`).
- The views' constraint arcs are single values at the specification's
  BUFx4 and do not follow another input transition; the model writer
  differs from the timer in the same state by up to 14.6 ps, not traced
  (run r25; project row `view_model_writer`).
- No chip-level timing has been run with the timing models, and no SRAM
  layout has been merged (integration notes, *What was not checked*).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `krh` |
| models/ | own simulation models of the SRAMs and the clock-gate cell, with the kit's pin names |
| tb/ | the self-checking testbench (top `krh_tb`) |
| model/ | the bit-exact Python model, the case generator and the sigmoid table generator |
| tests/cases/ | the bench's vectors, generated by model/make_cases.py |
| flow/ | constraints and every stage of the flow, the scan flush and reset simulation (flow/scan_flush/), the power runs (flow/power/) and the own layout checks |
| signoff/ | the specification's locked limits, the sign-off configuration and the pending list |
| doc/ | specification, interface note, frame schedule, integration notes, review table, layout pictures |
| runs/ | the run table and a record of each run that decided something |

## Tools

The flow needs the installed tools of this machine: `signoff` (the
project's sign-off; only its SIGNOFF PASS counts as signed off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Nothing from the kit is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check (`ci-floorplan`, with die and core compared exactly with the fixed outline) with its broken-input run (`ci-floorplan-broken`) |
| `make signoff` (or `make`) | every stage from synthesis to GDS (with the ECO stage and the Vt trim after routing), then the whole `signoff run signoff/krh.toml`, the layout picture, the own layout checks, the scan flush, the reset simulation, their broken-input runs, the power runs with their breakdown, the hand-off views, their comparison with the block's port timing and their check in a chip timer; it fails if any part does |
| `make synth`, `place`, `cts`, `grt`, `route`, `eco`, `trim`, `final` | the flow up to that stage; reports in `build/krh/reports/` |
| `make views` | the hand-off views in `build/krh/views/` |
| `make port-slacks` | the block's port timing at SS and FF: worst slack per interface and the parts of every port arc's worst path, from which the views' arcs are written |
| `make views-compare` | every port arc of the four Liberty views against the block's port timing (a part of `make signoff`) |
| `make views-sta` | the four Liberty views read in OpenSTA as a one-instance wrapper at SS and FF, every port arc's slack against the block's own (a part of `make signoff`) |
| `make power-breakdown` | standard-cell power of the three power runs by part: clock trunk, free-running and gated branches, flops by clock, repair buffers, logic by unit, leakage, and the matches each window holds (a part of `make signoff`) |
| `make model-trace RUN=r25` | the old model writer's input arcs against the block's port timing, split into parts (not a sign-off part) |
| `make views-tables RUN=r36 UPDATE=doc/integration.rst` | regenerates the integration notes' pin, clock and port tables from the views and port timing |
| `make scan-flush`, `reset-sim`, `own-checks`, `power` | one own check on the final layout |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

`build/` holds every result. Each stage reruns when the content of its
inputs changes. `make ci` runs the function checks and the layout parts
side by side; it took 18.1 minutes at 3 threads (run r15) and 13.6 minutes
from a fresh clone with an empty HOME (run r24).

## Own checks

These stand beside `signoff` and are the project's own. Each was seen to fail
on a broken input (targets ending in `-broken`, runs r06 and r09, and again
on the release layout in runs r23, r24, r27, r36 and r37).

| check | what it judges |
|---|---|
| `ci-floorplan` (in `make ci`) | die and core exactly at the fixed outline (247.536 x 155.520 um, core 243.216 x 151.200 um from 2.16 um), utilization at the floorplan, macro keep-outs, orientation and grid, pins by edge, scan chains; `ci-floorplan-broken` narrows the outline by 0.432 um in memory and must fail at die and core (run r37, commit 7ace1a7) |
| `scan-flush` | a pattern shifted through all 24 chains of the final netlist arrives at `scan_out` with the traced length and inversion |
| `reset-sim` | four-state Icarus run of the final netlist: no control output is unknown after both minimum-length resets |
| `own-checks` | utilization, macro keep-outs, SLVT share (at most 32%), share of the head's own flops behind clock gates (at least 90%) |
| `power` | idle and quarter-rate standard-cell power against full rate (at most 15% and 40%) |
| `views-compare` | every port arc of the Liberty views against the block's own port timing, tolerance 0.01 ps (runs r25, r27, r36 and r37; seen to fail on two altered views in each) |
| `views-sta` | every port arc of the Liberty views in a chip timer against the block's own port slack; fails where the wrapper is more than 0.01 ps optimistic once the measured parts of the clock pins and the data driving cell are taken out (runs r32, r36 and r37; seen to fail on two altered views) |
