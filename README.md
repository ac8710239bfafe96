# Quartzite-KRH

Quartzite-KRH (`krh`) is the keypoint refinement head of an AR tracking SoC.
For every coarse match it correlates the 32-channel INT8 descriptor at the
image-A keypoint with a 5 x 5 window in image B, runs the 25 correlations
through a 25-16-16-4 INT8 network, and returns a subpixel position, a
log-variance and a rescaled score. It is one flat ASAP7 macro with a
1.0667 GHz core clock, a 533 MHz control clock and eight SRAMs.

<img src="doc/images/krh_final.png" width="480" alt="routed krh: SRAM row in the east, logic in the west and south">

## Release 1.2, in progress: clock power and the timing views in a chip timer

Release 1.2 is **not signed off**; release 1.1 below stays the signed-off
release. Its first clean-checkout run (run r33, `make signoff
NUM_THREADS=12` from a clean checkout of commit 49c6b4e beside the locked
limits and bench) built every stage to GDS, and sign-off failed on one
check: setup at SS misses by 6.22 ps on three endpoints of the correlator
(`slack`, 35 of 36 items). Every other sign-off check that ran passed,
`lock` and `mutants` among them. The figures of that layout are not the
release's; the table below stays that of release 1.1.

What has changed since 1.1, and why:
- The clock trees are built from BUFx2 to BUFx8 in place of BUFx4 to
  BUFx12, and the gate balancing buffers sit behind the gates, where they
  switch only while a gate is open (runs r29 and r30). Why: the power
  breakdown of the release 1.1 layout (run r28, `make power-breakdown`)
  put 1.61 mW of idle power in the clock trunk and the free-running
  branches, at a clock-pin slew of 26.1 ps against 60 ps, and idle power
  sets the quarter-rate ratio. At the tree stage quarter rate fell from
  40.3% to 39.4% of full rate, idle from 2.799 to 2.387 mW and full rate
  from 22.973 to 21.945 mW (runs r28 on commit 505ec77 and r30 on commit 33ac410).
- The Liberty views are read in OpenSTA as the cell of a one-instance
  wrapper at SS and FF (`make views-sta`, a part of `make signoff`, seen to
  fail on two altered views). It found two errors of the arc writer in
  release 1.1's views (run r32, commit a107974), now corrected: clock-to-output tables were
  matched at 5 fF where every timer adds the output pin's own capacitance,
  so output hold from the min views was optimistic by up to 91.5 ps at SS,
  and the two arcs between the clocks counted one clock from the other's
  pin (43.0 ps at SS). **Release 1.1's Liberty views carry both errors and
  should not be used for hold or for the `ctl_clk` scan chain.** The views
  of run r33's layout pass `views-sta` at every arc.
- The Vt trim also speeds up regular-threshold cells on paths that the ECO
  left short of setup (run r34, commit f84c82a). On run r33's ECO it repaired two of the
  three endpoints; the last holds only low-threshold cells and misses on
  42.5 ps of clock skew between two correlator branches.
- No RTL changed, and the bench is held as locked.

| standard-cell power, final layout | release 1.1 (run r27, commit 0faa65b) | run r33, commit 49c6b4e (not signed off) |
|---|---|---|
| full rate | 23.143 mW | 22.116 mW |
| quarter rate | 9.253 mW, 40.0% | 8.652 mW, 39.1% |
| idle | 2.720 mW, 11.8% | 2.312 mW, 10.5% |
| own flops gated | 98.7% | 98.7% |

The quarter-rate aim of 37% is missed after three attempts (runs r29 to
r31, commits 55724ec and 33ac410 and a branch not taken). The quarter-rate window holds 39 matches and the full-rate window 115,
since the full-rate case loads tiles while it runs, so quarter rate does
0.339 of the full-rate work and its power follows the matches (run r28).
With the work per match fixed, 37% needs 1.095 mW off every run, and a
saving on the work per match raises the ratio. A tree without the
builder's latency balancing reached 38.4% at the tree stage but missed
input setup into the free-running registers by 83 ps (run r31).

The layout of run r33 is in doc/images/krh_final_r33.png (flow/picture.py
on its final database); the picture at the top is release 1.1's.

Open for release 1.2: the last setup path of run r33, and then one
clean-checkout run with `--record` and the release bars.

## Release 1.1: timing models from the block's own timing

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

Figures from run r27 (commit 0faa65b, release 1.1's clean-checkout run)
unless a row names another run. Every figure of run r27 equals that of
run r24 (release 1.0, commit b69ae73), which built the same layout.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 937.5 ps at SS with OCV, setup | WNS +2.7 ps, correlator window to product register; +163.4 ps at TT, +226.2 ps at FF | r27, 0faa65b |
| hold at SS, TT and FF, both modes | +3.3 ps at SS, +5.1 ps at TT, +1.8 ps at FF (queue SRAM enable) | r27, 0faa65b |
| control and core trees within 20 ps at SS and FF | control tree 11.2 ps after the core tree at SS, 8.7 ps before it at FF (mean arrivals, sign-off extraction) | r27, 0faa65b |
| clock-pin slew at TT at most 60 ps | 26.1 ps; 0 of 8,412 pins over 60 ps, none over 50 ps | r27, 0faa65b |
| data slew at most 320 ps | worst 305.1 ps at SS (`scan_out_buffer_4/A`), 0 pins over | r27, 0faa65b |
| one match every 28 cycles with tiles resident | 28 cycles per match | r27, 0faa65b (bench) |
| results bit-exact against the model | bench 16 of 16 items; gate-level bench 24 of 24 on the synthesized and final netlists | r27, 0faa65b |
| RTL against the final netlist | 447 of 447 outputs and every register's clock and reset proved; 7,872 of 8,495 next states proved, the rest from 64 random runs of 20,000 cycles with 0 differences | r27, 0faa65b |
| line and branch coverage at least 90% | 99.9% and 99.9% | r27, 0faa65b |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic (at the bar) | r27, 0faa65b |
| about 50,000 cells | 70,377 at synthesis, 65,967 without buffers and ties (missed, see Open) | r27, 0faa65b |
| scan chains of at most 400 flops, one domain each | 24 chains, 313 to 352 flops (8,408); flush passes on the final netlist | r27, 0faa65b |
| starting utilization 54%, outline fixed at freeze | 247.536 x 155.520 um die (38,496.8 um2, the goal's limit); 57.2% of the core after routing | r27, 0faa65b |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | r27, 0faa65b |
| idle power at most 15% of full rate | 11.8%, met (2.720 of 23.143 mW of standard-cell power) | r27, 0faa65b |
| quarter rate at most 40% of full rate | 40.0%, met with no margin (9.253 of 23.143 mW) | r27, 0faa65b |
| at least 90% of the head's own flops gated | 98.7%, met (7,729 of 7,828) | r27, 0faa65b |
| static IR drop within 2% per rail | VDD 0.98%, VSS 0.90% | r27, 0faa65b |
| signal routing on M1 to M7, no DRC | 0 router violations; routing, DRC and LVS checks pass | r27, 0faa65b |
| timing models no more optimistic than the block (release 1.1) | all four Liberty views agree with the block's port timing at every compared arc, tolerance 0.01 ps (`views-compare`); read in a chip timer, output hold from the min views was optimistic by up to 91.5 ps at SS and the `ctl_clk` chain by 43.0 ps (missed, corrected since, see release 1.2) | r27, 0faa65b; r32 |
| sign-off (`signoff run signoff/krh.toml`) | SIGNOFF PASS: 28 passed, `lock` judged and passing, 6 not applicable | r27, 0faa65b |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## What is closed and what is open

Closed:
- The specification, the interface note, the frame schedule, the
  integration notes and the review table are in doc/, with every
  post-freeze change and its reason (specification, *RTL freeze*) and every
  review case's status at this release.
- The bit-exact model (model/) writes the bench's cases (tests/cases/). The
  RTL is complete at full size with `LANES` = 32. The self-checking bench
  passes all twelve runs on the RTL and, from four start states, on the
  synthesized and final netlists (run r27).
- The flow runs from synthesis to GDS under make: floorplan, power grid,
  scan stitched by location, placement, clock trees with balanced gated
  branches, global and detailed routing, the ECO stage on extracted wires,
  the Vt trim, fill and the GDS stream, and the hand-off views (GDS, LEF,
  netlist, SPEF, SDC of both modes, Liberty at SS and FF, each corner in a
  session of its own), each read back in a fresh session. Since release
  1.1 the Liberty views' port arcs come from the block's own port timing,
  with a min view per corner, and `views-compare` checks every compared
  arc of the four views in `make signoff` (run r27).
- The routed wire length is reported in um in the ECO report and the final
  stage's log (run r27).
- Release 1.1's clean-checkout run, beside the locked limits so that
  `lock` is judged: `make signoff` with `--record`, then `--release`
  (run r27, commit 0faa65b).
- Every miss of run r09 is closed at its cause: setup at SS (registered
  tile write data, run r12; ECO sizing, run r22), hold at every corner (ECO
  on extracted wires, Vt trim), clock-pin slew (26.1 ps at TT, none over
  50 ps; run r13), scan-enable slew (planned tree, run r13), the `rtl`
  pairing (arrays mapped before synthesis, run r18), quarter-rate power
  (stage clock gates, run r11), the VSS drop (grid halo, run r17), the
  control and core trees on extracted wires (ECO, runs r20 to r22), and the
  recorded run (runs/signoff.csv, written by run r23 and rewritten unchanged
  by runs r24 and r27).
- `make ci` runs the function checks beside the layout lane, in 18.1
  minutes at 3 threads (run r15).

Open:
- Quarter-rate power meets its limit with no margin: 40.0% of full rate
  against at most 40% (run r27, commit 0faa65b). The aim of 37% is missed
  after three attempts on the clock tree (runs r29 to r31, best 39.4% at
  the tree stage in run r30, commit 33ac410, and 39.1% on run r33's final
  layout, commit 49c6b4e). The full-rate run's window holds 115 matches in
  152 frames and the quarter-rate window 39, so quarter rate does 0.339 of
  the full-rate work, and 37% needs 1.095 mW off every run (run r28, on
  release 1.1's layout).
- Release 1.2 is not signed off: run r33 (commit 49c6b4e) misses setup at
  SS by 6.22 ps on one correlator path after the setup trim (run r34), and
  its clean-checkout run with the release bars is still to come.
- The timing views lack the port wire's delay on inputs (AXI4-Lite input
  setup up to 13.9 ps optimistic in a chip timer), and block sign-off
  places `clk` 43.0 ps after `ctl_clk` at the pins at SS, which chip
  integration must keep (run r32, commit a107974; integration notes,
  *Alignment of the two clocks*).
- The cell count is 40% above the planned size: 70,377 cells at synthesis,
  65,967 without buffers and ties (run r27). No allowed `LANES` value comes
  near 50,000 cells (run r01).
- Mutants pass at the bar (26 of 30 over all modules, 14 of 20 in control
  logic, run r27). Ten survivors change nothing that a bench at the ports
  can see, among them the two that change only power (the image-A tile read
  in every cycle, the gather's load gate held open): the bench may not
  reach inside the design, and the mutant netlist has no SRAM enable or
  gated clock left to count (run r15). No bench check was added for them.
- The ECO stage routes every signal net again from its guides (55.5
  minutes of detailed routing at 8 threads in run r24, 64.3 minutes in run
  r22 and 69.4 minutes in run r27 on other machines), since a route that kept the untouched nets' wires
  did not converge (run r21). The reroute moved hold by up to 6 ps, which
  the Vt trim repaired only because the path held a low-threshold cell.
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
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make signoff` (or `make`) | every stage from synthesis to GDS (with the ECO stage and the Vt trim after routing), then the whole `signoff run signoff/krh.toml`, the layout picture, the own layout checks, the scan flush, the reset simulation, their broken-input runs, the power runs with their breakdown, the hand-off views, their comparison with the block's port timing and their check in a chip timer; it fails if any part does |
| `make synth`, `place`, `cts`, `grt`, `route`, `eco`, `trim`, `final` | the flow up to that stage; reports in `build/krh/reports/` |
| `make views` | the hand-off views in `build/krh/views/` |
| `make port-slacks` | the block's port timing at SS and FF: worst slack per interface and the parts of every port arc's worst path, from which the views' arcs are written |
| `make views-compare` | every port arc of the four Liberty views against the block's port timing (a part of `make signoff`) |
| `make views-sta` | the four Liberty views read in OpenSTA as a one-instance wrapper at SS and FF, every port arc's slack against the block's own (a part of `make signoff`) |
| `make power-breakdown` | standard-cell power of the three power runs by part: clock trunk, free-running and gated branches, flops by clock, repair buffers, logic by unit, leakage, and the matches each window holds (a part of `make signoff`) |
| `make model-trace RUN=r25` | the old model writer's input arcs against the block's port timing, split into parts (not a sign-off part) |
| `make views-tables RUN=r27 UPDATE=doc/integration.rst` | regenerates the integration notes' pin, clock and port tables from the views and port timing |
| `make scan-flush`, `reset-sim`, `own-checks`, `power` | one own check on the final layout |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

`build/` holds every result. Each stage reruns when the content of its
inputs changes. `make ci` runs the function checks and the layout parts
side by side; it took 18.1 minutes at 3 threads (run r15) and 13.6 minutes
from a fresh clone with an empty HOME (run r24).

## Own checks

These stand beside `signoff` and are the project's own. Each was seen to fail
on a broken input (targets ending in `-broken`, runs r06 and r09, and again
on the release layout in runs r23, r24 and r27).

| check | what it judges |
|---|---|
| `scan-flush` | a pattern shifted through all 24 chains of the final netlist arrives at `scan_out` with the traced length and inversion |
| `reset-sim` | four-state Icarus run of the final netlist: no control output is unknown after both minimum-length resets |
| `own-checks` | utilization, macro keep-outs, SLVT share (at most 32%), share of the head's own flops behind clock gates (at least 90%) |
| `power` | idle and quarter-rate standard-cell power against full rate (at most 15% and 40%) |
| `views-compare` | every port arc of the Liberty views against the block's own port timing, tolerance 0.01 ps (runs r25 and r27; seen to fail on two altered views in both) |
| `views-sta` | every port arc of the Liberty views in a chip timer against the block's own port slack; fails where the wrapper is more than 0.01 ps optimistic once the measured parts of the clock pins and the data driving cell are taken out (run r32; seen to fail on two altered views) |
