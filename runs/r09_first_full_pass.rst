r09: first full pass, from a clean checkout to a sign-off verdict
=================================================================

Run: ``make signoff NUM_THREADS=8`` in a fresh clone of commit ea4d098 with
an empty HOME and a plain PATH, started at 03:30. Every stage was built
from committed files. The own checks, the views and the power runs were
started by hand in the same clone, with their own make targets, as soon as
the final layout existed, so that they ran beside the sign-off run instead
of after it.

Flow
----

Synthesis, floorplan, scan and placement gave byte-equal databases to the
working area's runs r03 and r08, and the clock tree and global routing
gave the same figures (setup WNS -22.52 ps and hold +1.42 ps at global
routing, no overflow)::

    [INFO GRT-0096] Final congestion report:
    M2              733593        234363           31.95%             0 /  0 /  0
    M3              965914        298138           30.87%             0 /  0 /  0
    Total          4525029        843340           18.64%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 607900 um

Detailed routing took 71 minutes on 8 threads (peak 28.6 GB) and ended
clean after the fourth iteration::

    [INFO DRT-0199]   Number of violations = 24637.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 3593.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 2802.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 497237 um.
    Total number of vias = 791901.
    Design area 20949 um^2 57% utilization.

No signal wire lies on M1 or above M7 (M7 carries 8,753 um). The final
stage added 110,517 filler and decap cells, and the GDS stream wrote 166
cells with cuts on V1 to V8. The three SRAMs have no layout in the kit and
stay empty abstracts.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - broken input
   * - ``scan-flush``
     - SCAN FLUSH PASS: 24 chains, 320 to 352 flops, lengths and inversion
       as traced
     - chain 5 with two scan inputs swapped: BROKEN CHAIN 5 DETECTED
   * - ``reset-sim``
     - RESET SIM PASS: no control output unknown over 240 cycles after
       8 ``clk`` and 4 ``ctl_clk`` cycles of reset
     - reset synchronizer output cut: RESET SIM FAIL
   * - ``own-checks``
     - OWN CHECKS MET: core 56.6%, rows 42.5%, no cell in a halo or on a
       macro, SLVT 0.0%, gated flops 98.6% of 7,824
     - each fault failed its check (``own-checks-broken`` on copies of the
       placed and tree databases; not rerun on the final layout)
   * - ``views``
     - LEF with 1,184 pins, netlist of 80,101 instances, SPEF of 81,888
       nets, Liberty at SS and FF with 1,184 pins each, SDC
     -

Power runs on the final layout
------------------------------

From ``build/krh/reports/power_runs.txt`` (typical corner, extracted
parasitics, clock tree included)::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         47.134           23.142     23.992   100.0%
    quarter_rate   7650-11650        33.967            9.978     23.988    43.1%
    idle           6459-10458        26.560            2.574     23.986    11.1%
      gated share of own flops           98.6%  limit  90.0%  met

Idle rose from 8.6% at placement (run r05) to 11.1%, since the clock tree
and the hold buffers now count. Quarter rate stays missed.

Sign-off
--------

``signoff run signoff/krh.toml -j 8`` took 44 minutes and ended::

    SIGNOFF FAIL krh (not signed off): 23 passed; failed: rtl, slack, clocks,
    electrical, record; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

Among the passes: bench 16 of 16, gate-level bench on the final netlist
24 of 24, coverage, mutants, equivalence of the synthesis and final
netlists, crossings, structure, placement, grid, routing (no marker), DRC
(on 80 of 400 windows, as the tool samples), LVS, IR drop (VDD 0.98%, VSS
1.76%), power, constraints and exceptions, and the die-area goal
(38,497 um2). The misses::

    fail setup/func/SS: -0.023513 ns (at least 0), u_front.u_reader.beat_error_reg/QN
         to u_front.u_buffers.g_tile[2].u_high.u_macro/wd_in[117]; 12 of 18042 endpoints miss
    fail hold/func/SS: -0.010977 ns (at least 0), scan_in[23] to u_regs.set0[93]_reg/SI
    fail slew/func/TT: 123.84 ps (at most 60), u_core.u_correlator.g_group[1].descriptor[0][11]_reg/CLK;
         107 of 8408 pins over
    fail slew/func/SS: 44 pins over; worst u_core.u_correlator.g_group[3].u_product_gate.u_gate/SE
         0.3878 ns (at most 0.32)
    fail registers: 160 of 8480 registers' next states differ from the RTL
    error run: runs/signoff.csv has no row for krh

Causes, as far as they were read:

- Setup: the worst paths carry the AXI reader's write data to the A-tile
  SRAM through a hold buffer. Repair had left -22.5 ps at global routing.
- Hold: one scan input path from ``scan_in[23]``, repaired with a 10 ps
  margin on estimated wires and short of it on extracted ones.
- Clock slew: leaf buffers of the correlator's gated trees stand up to
  47 um from their flops, where detailed placement legalized them, and the
  SRAM clock pins load existing register leaves (the weight SRAM's driver is
  57 um away). The registers on port paths pass the clock check.
- Scan enable slew: the repair after the tree runs with ``scan_en`` held by
  case analysis, which makes it skip that net.
- RTL comparison: synthesis maps the correlator's descriptor, window and
  product arrays to wide memory words, so a netlist register named
  ``descriptor[1][k]`` holds element 4, while the check names element 1.
  Logs of synthesis show the merge (``memory_share``) and 32- and 64-bit
  words (``memory_map``). A small test module shows that mapping the arrays
  before ``synth`` restores element names. ``fsm_recode`` also re-encodes two
  state machines. The gate-level bench passes, so no functional difference
  was found, but the check stays failed until the netlist is rebuilt.
- Record: the run was made without ``--record``.

The whole ``make signoff`` took 168 minutes of wall time. It failed as a
target because ``signoff-run`` and ``power`` failed; every other part
passed. Each miss is a row of signoff/pending.

Not done in this run: ``own-checks-broken`` on the final layout, a run with
``--record``, and any ECO.
