# Quartzite-KRH

Quartzite-KRH (`krh`) is the keypoint refinement head of an AR tracking SoC.
For every coarse match it correlates the 32-channel INT8 descriptor at the
image-A keypoint with a 5 x 5 window in image B, runs the 25 correlations
through a 25-16-16-4 INT8 network, and returns a subpixel position, a
log-variance and a rescaled score. It is one flat ASAP7 macro with a
1.0667 GHz core clock, a 533 MHz control clock and eight SRAMs.

<img src="doc/images/krh_final.png" width="480" alt="routed krh: SRAM row in the east, logic in the west and south">

The design is routed and streamed to GDS, and the whole sign-off has run
once on it. It is **not signed off**: that run ended in SIGNOFF FAIL, with
23 checks passed and rtl, slack, clocks, electrical and record failed.
Every miss is now listed in signoff/pending with its figure. The RTL is frozen
(see the specification, *RTL freeze*).

Since run r09 the RTL and flow have changed after the freeze (see the
specification, *RTL freeze*): four stage clock gates for quarter-rate power
(39.1% at placement, run r11), registered tile write data (run r12), register
arrays mapped before synthesis so that the `rtl` check pairs every register
(run r18), clock leaves beside their registers with a buffer at each SRAM
clock pin and a planned scan-enable tree (run r13), and a new SRAM grid halo
(run r17). The new netlist has been laid out from a clean clone through
detailed routing with 0 violations (run r19), but the final stage and the
whole sign-off have not run on it yet, so the table below still gives the
figures of run r09 (commit ea4d098); the routed picture of r19 is doc/images/krh_route_r19.png. The ECO stage (`make eco`, run r14) is outside the chain,
because its incremental routing crashes in the router's write-back.

## Targets and measured results

Figures from the whole sign-off run of run r09 (commit ea4d098) unless a
row names another run.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 937.5 ps at SS with OCV, setup | WNS -23.5 ps, 12 of 18,042 endpoints (tile SRAM write data) | r09, ea4d098 |
| hold at SS, TT and FF | -11.0 ps at SS (1 endpoint), -3.6 ps at FF (4 endpoints), from `scan_in[23]` to a scan input | r09, ea4d098 |
| control and core trees within 20 ps at SS and FF | 0.2 ps at SS, 10.5 ps at FF (placement estimate) | r08, d07a94a |
| one match every 28 cycles with tiles resident | 28 cycles per match | r09, ea4d098 (bench) |
| results bit-exact against the model | bench 16 of 16 items; gate-level bench on the final netlist 24 of 24 | r09, ea4d098 |
| line and branch coverage at least 90% | 99.9% and 99.8% | r10, ea4d098 |
| about 50,000 cells | 70,276 at synthesis (65,715 without buffers and ties) | r09, ea4d098 |
| scan chains of at most 400 flops, one domain each | 24 chains, 320 to 352 flops; flush passes on the final netlist | r09, ea4d098 |
| starting utilization 54%, outline fixed at freeze | 247.536 x 155.520 um die (38,496.8 um2); 56.6% of the core after routing | r09, ea4d098 |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | r09, ea4d098 |
| idle power at most 15% of full rate | 11.1% (met) | r09, ea4d098 |
| quarter rate at most 40% of full rate | 43.1% (missed) | r09, ea4d098 |
| at least 90% of the head's own flops gated | 98.6% (met) | r09, ea4d098 |
| static IR drop within 2% per rail | VDD 0.98%, VSS 1.76% | r09, ea4d098 |
| signal routing on M1 to M7, no DRC | routed clean (0 router violations); routing, DRC and LVS checks pass | r09, ea4d098 |
| sign-off (`signoff run signoff/krh.toml`) | SIGNOFF FAIL: 23 passed; rtl, slack, clocks, electrical and record failed, each listed in signoff/pending | r09, ea4d098 |

Figures that rest on the SRAMs' typical-only Liberty views are estimates.

## What is closed and what is open

Closed:
- The specification, the interface note, the frame schedule, the
  integration notes and the review table are in doc/.
- The bit-exact model (model/) writes the bench's cases (tests/cases/).
- The RTL is complete at full size with `LANES` = 32 and frozen. The
  self-checking bench passes all twelve runs.
- The flow runs from synthesis to GDS under make: floorplan, power grid,
  scan stitched by location, placement, clock trees with balanced gated
  branches, global and detailed routing, fill and the GDS stream, and the
  hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF).
- `make signoff` rebuilds every stage from a clean checkout and runs the
  whole sign-off and the project's own checks.

Open:
- Setup at SS misses by 23.5 ps on 12 endpoints, the tile SRAM write data
  from the AXI reader, whose path passes a hold buffer (run r09).
- Hold misses by up to 11 ps on the scan input path from `scan_in[23]`.
- The scan enable reaches 44 clock-gate test-enable pins with a slew above
  the 320 ps limit: the repair after the tree skipped `scan_en`, because it
  is held by case analysis there.
- Clock-pin slew at TT reaches 123.8 ps against 60 ps on 107 of 8,408
  pins: leaf buffers of the correlator's gated trees were legalized far
  from their flops, and the SRAM clock pins load existing register leaves.
  The registers on port paths pass the clock check.
- The RTL comparison (`rtl`) pairs the wrong registers: synthesis merges the
  correlator's register arrays into wide words and re-encodes two state
  machines, so registers are named by word and not by element. The fix
  (map the arrays before `synth`, and `-nofsm`) needs a new netlist and
  layout. The gate-level bench on the final netlist passes.
- Quarter-rate power is 43.1% of full rate against at most 40% (run r09).
- The cell count is 40% above the planned size, and no allowed `LANES` value
  comes near 50,000 cells (run r01).
- Mutants pass at the bar (26 of 30 over all modules, 14 of 20 in control
  logic, run r04); ten survivors change nothing a black-box bench can see.
- The first whole run was made without `--record`, so `runs/signoff.csv`
  is not written yet.
- See signoff/pending for each open sign-off item with its figure.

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
| `make signoff` (or `make`) | every stage from synthesis to GDS, then the whole `signoff run signoff/krh.toml`, the layout picture, the own layout checks, the scan flush, the reset simulation, their broken-input runs, the power runs and the hand-off views; it fails if any part does |
| `make synth`, `place`, `cts`, `grt`, `route`, `final` | the flow up to that stage; reports in `build/krh/reports/` |
| `make views` | the hand-off views in `build/krh/views/` |
| `make scan-flush`, `reset-sim`, `own-checks`, `power` | one own check on the final layout |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

`build/` holds every result. Each stage reruns when the content of its
inputs changes. `make ci` runs the function checks and the layout parts
side by side; it took 18.1 minutes at 3 threads (run r15).

## Own checks

These stand beside `signoff` and are the project's own. Each was seen to fail
on a broken input (targets ending in `-broken`, runs r06 and r09).

| check | what it judges |
|---|---|
| `scan-flush` | a pattern shifted through all 24 chains of the final netlist arrives at `scan_out` with the traced length and inversion |
| `reset-sim` | four-state Icarus run of the final netlist: no control output is unknown after both minimum-length resets |
| `own-checks` | utilization, macro keep-outs, SLVT share (at most 32%), share of the head's own flops behind clock gates (at least 90%) |
| `power` | idle and quarter-rate standard-cell power against full rate (at most 15% and 40%) |
