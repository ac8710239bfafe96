Runs
====

One row per run that decided something. Slacks are at SS in ``func``. Each
record gives the tool's own lines.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 0dcef52
     - synthesis
     - -99 (ideal clocks, no wires)
     - -1,500
     - not judged
     - not run
     - not run
     - 72,635 cells, 19,186 um2 with macros
     - r01_trial_synthesis.rst
   * - r02
     - 00c033b
     - synthesis
     - +102.5
     - 0
     - not judged
     - not run
     - not run
     - 70,294 cells, 19,016 um2 with macros
     - r02_synthesis_timing.rst
   * - r03
     - d9b26f2
     - detailed placement
     - -0.85
     - -0.85
     - not judged (no tree)
     - not run
     - not run
     - 20,076 um2, 55% of the core
     - r03_placement.rst
   * - r04
     - 6997b8e
     - bench and mutants on RTL
     -
     -
     -
     -
     -
     - 12 of 12 runs; mutants 26 of 30 and 14 of 20
     - r04_bench_mutants.rst
   * - r05
     - a585ff4
     - power runs on the placed netlist
     -
     -
     -
     -
     -
     - idle 8.6%, quarter rate 42.7%, gated 98.6%
     - r05_power.rst
   * - r06
     - d9b26f2
     - the flow's own checks on broken inputs
     -
     -
     -
     -
     -
     - each check failed once
     - r06_ci_checks.rst
   * - r07
     - 61ce805
     - CI on a clean clone, empty HOME
     -
     -
     -
     -
     -
     - all four parts pass in 26.5 minutes
     - r07_ci.rst
   * - r08
     - d07a94a
     - clock trees and global routing
     - -22.52 (after global routing repair)
     - see record
     - +1.42 ps
     - none
     - not run
     - 20,949 um2, 57% of the core
     - r08_clock_trees.rst
   * - r09
     - ea4d098
     - whole flow and sign-off from a clean checkout
     - -23.5
     - see record
     - -11.0 ps at SS
     - none
     - 0 router violations; DRC and LVS pass
     - 20,949 um2, 56.6% of the core
     - r09_first_full_pass.rst
   * - r10
     - ea4d098
     - CI on a clean clone, empty HOME, 4 threads
     -
     -
     -
     -
     -
     - all four parts pass in 42 minutes
     - r10_ci.rst
   * - r11
     - f6f3060
     - power runs on the placed netlist after stage gating
     - -14.30 (placement)
     - -33.44
     - not judged (no tree)
     - not run
     - not run
     - idle 8.7%, quarter rate 39.1%, gated 98.7%
     - r11_power_gating.rst
   * - r12
     - 44352eb
     - placement after registering the tile write data
     - -50.5 (placement; wd_in +373.7)
     - -401
     - not judged (no tree)
     - not run
     - not run
     - 70,410 cells at synthesis
     - r12_tile_write_path.rst
   * - r15
     - 800a234
     - bench split into processes, CI lanes side by side
     -
     -
     -
     -
     -
     - CI 18.1 minutes at 3 threads, all parts pass
     - r15_bench_and_ci.rst
   * - r16
     - 5e57f99
     - placement by unit, trial fence for the tile gather
     - -42.44 with the fence (placement)
     - -944
     - not judged
     - not run
     - not run
     - HPWL +4.3% with the fence; no guide taken
     - r16_floorplan.rst
   * - r17
     - c68af5a
     - power grid: cause of the VSS drop
     -
     -
     -
     -
     -
     - VSS rails under the tile row had 5 via stacks against 26
     - r17_grid.rst
   * - r18
     - 8218bd9
     - synthesis with register arrays mapped first, rtl check
     -
     -
     -
     -
     -
     - rtl: every register pairs; 70,658 cells
     - r18_rtl_register_names.rst
   * - r13
     - e2fbee5
     - clock trees with leaves by their registers, SRAM pin buffers, scan-enable tree (r09 placement)
     - -14.74 (after the tree)
     - see record
     - +7.93 ps (stage report)
     - none (trial r13a)
     - not run
     - clock-pin slew 36.2 ps at TT, none above 50 ps; scan-enable slew 0.102 ns
     - r13_clock_and_scan_enable.rst
   * - r14
     - 0814112
     - ECO on r09's routed database with extracted parasitics
     - +5.10 predicted after repair (-23.51 before)
     - see record
     - +9.24 ps SS, +5.07 ps FF predicted
     - not run
     - incremental routing reached 0 violations, then the router crashed in its write-back
     - 15 resized cells, 49 hold buffers
     - r14_eco.rst
   * - r19
     - e2fbee5
     - new netlist from a clean clone through detailed routing
     - -30.74 (global routing)
     - see record
     - +2.79 ps (global routing)
     - none
     - 0 router violations
     - 20,144 um2 at placement
     - r19_closing_layout.rst
   * - r20
     - 6794fe4
     - whole sign-off on the r19 layout (continued from its routed database)
     - -32.03 (sign-off)
     - -41.2
     - -21.92 ps SS, -15.90 ps FF (110 endpoints)
     - none
     - 0 violations; drc, lvs and routing checks pass
     - 10,517 um2 of cells; 65,967 cells
     - r20_signoff_new_layout.rst
   * - r21
     - 4486278 to 5d57099
     - ECO trials on the r19 routed database (repair step; no detailed route finished)
     - +5.84 predicted after repair (-32.03 at sign-off before)
     - see record
     - +6.93 ps SS, +5.00 ps FF predicted
     - none
     - not reached
     - 256 new cells, 2 resized
     - r21_eco_trials.rst
   * - r22
     - a2f1299
     - every stage and the whole sign-off from a clean checkout, with the ECO stage
     - +2.67 (sign-off)
     - 0
     - +3.34 ps SS, -0.32 ps FF (1 endpoint)
     - none
     - 0 violations; drc, lvs and routing checks pass
     - 10,536 um2 of cells; 65,967 cells
     - r22_clean_checkout.rst
   * - r23
     - ca4f754
     - r22 continued from its ECO database: Vt trim, final stage, whole sign-off, own checks
     - +2.67 (sign-off)
     - 0
     - +3.34 ps SS, +5.11 ps TT, +1.79 ps FF
     - none
     - 0 violations; drc, lvs and routing checks pass; SIGNOFF PASS
     - 10,536 um2 of cells; 65,967 cells; 3 cells swapped
     - r23_vt_trim_signoff.rst
   * - r24
     - b69ae73
     - release 1.0: every stage, the whole sign-off and every own check in one run from a clean checkout; release bars
     - +2.67 (sign-off)
     - 0
     - +3.34 ps SS, +5.11 ps TT, +1.79 ps FF
     - none
     - 0 violations; drc, lvs and routing checks pass; SIGNOFF PASS
     - 10,536 um2 of cells; 65,967 cells
     - r24_release_clean_checkout.rst
   * - r25
     - c978b69
     - timing views written from the block's own port timing and compared at every arc, on the r24 layout; trace of the old views' input optimism
     - (r24 layout)
     - (r24 layout)
     - (r24 layout)
     - none
     - views-compare passes at SS and FF, max and min views; broken views fail
     - (r24 layout)
     - r25_views_from_block_timing.rst
   * - r26
     - c978b69
     - release 1.1 clean-checkout run beside the locked limits, stopped in the ECO stage at the session's landing limit
     - (not reached)
     - (not reached)
     - (not reached)
     - none
     - stopped; stages through detailed routing equal r24 in timing report, wire length and vias
     - (not reached)
     - r26_release_run_stopped.rst
   * - r27
     - 0faa65b
     - release 1.1: every stage, the whole sign-off, every own check, the views and their comparison in one run from a clean checkout beside the locked limits; release bars
     - +2.67 (sign-off)
     - 0
     - +3.34 ps SS, +5.11 ps TT, +1.79 ps FF
     - none
     - 0 violations; drc, lvs and routing checks pass; SIGNOFF PASS with lock judged; views-compare passes on all four views
     - 10,536 um2 of cells; 65,967 cells
     - r27_release_1_1.rst
   * - r28
     - 505ec77
     - power by part on the r24 layout (release 1.1) and on r24's clock-tree database
     - (r24 layout)
     - (r24 layout)
     - (r24 layout)
     - none
     - not run
     - quarter rate 40.0%; full-rate window holds 115 matches in 152 frames, quarter rate 39
     - r28_power_breakdown.rst
   * - r29
     - 55724ec
     - clock tree of BUFx2 to BUFx8, judged at the tree stage
     - +1.74 (tree stage)
     - not judged
     - +7.60 ps
     - not run
     - not run
     - quarter rate 40.0%, idle 2.612 mW, full rate 22.091 mW (tree stage; r24 there 40.3%)
     - r29_clock_tree_strength.rst
   * - r30
     - 33ac410
     - gate balancing buffers behind the gates, judged at the tree stage
     - -5.00 (tree stage)
     - not judged
     - +6.86 ps
     - not run
     - not run
     - quarter rate 39.4%, idle 2.387 mW, full rate 21.945 mW (tree stage)
     - r30_balancing_behind_gates.rst
   * - r31
     - (branch, not taken)
     - clock tree without the builder's latency balancing, judged at the tree stage
     - -82.46 (tree stage)
     - not judged
     - +0.71 ps
     - not run
     - not run
     - see record
     - r31_no_latency_balancing.rst
   * - r32
     - a107974
     - timing views read in OpenSTA as a one-instance wrapper, on the r24 layout
     - (r24 layout)
     - (r24 layout)
     - (r24 layout)
     - none
     - views-sta passes at SS and FF on the corrected views; broken views fail
     - (r24 layout)
     - r32_views_in_a_timer.rst
   * - r33
     - 49c6b4e
     - release 1.2's clean-checkout run: every stage to GDS, sign-off and own checks
     - -6.22 (sign-off)
     - -8.32
     - +2.01 ps SS, +2.06 ps FF (ECO report)
     - none
     - 0 violations; sign-off fails only slack (setup at SS)
     - see record
     - r33_release_1_2_first_run.rst
   * - r34
     - f84c82a
     - Vt trim with setup swaps on a copy of r33's routed ECO
     - -6.22 (trim stage)
     - -6.22
     - +2.01 ps SS, +2.06 ps FF
     - none
     - not run
     - 4 cells sped up, 2 of 3 endpoints repaired
     - r34_setup_trim.rst
   * - r35
     - f498e70
     - Vt trim with launching registers on a copy of r33's routed ECO, then final stage, GDS and sign-off's timing checks
     - +3.39 (sign-off)
     - 0
     - +2.06 ps SS, +1.71 ps FF (sign-off)
     - none
     - not run
     - 20 cells sped up; slack, clocks, equiv, rtl, gatesim pass
     - r35_launch_register_trim.rst
   * - r36
     - f498e70
     - release 1.2's clean-checkout run: every stage to GDS, sign-off with --record and --release, own checks
     - +3.39 (sign-off)
     - 0
     - +2.06 ps SS, +3.90 ps TT, +1.71 ps FF (sign-off)
     - none
     - 0 violations; SIGNOFF PASS
     - 81,635 cells, 56.7% of the core
     - r36_release_1_2.rst
   * - r37
     - 7ace1a7
     - release 1.3's clean-checkout run with the outline fixed in the flow: every stage to GDS, sign-off with --record and --release, own checks
     - +3.39 (sign-off)
     - 0
     - +2.06 ps SS, +3.90 ps TT, +1.71 ps FF (sign-off)
     - none
     - 0 violations; SIGNOFF PASS
     - 81,635 cells, 56.7% of the core; the figures of r36
     - r37_release_1_3.rst
