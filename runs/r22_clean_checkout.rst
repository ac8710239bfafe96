r22: the whole flow and sign-off from a clean checkout, with the ECO stage
=========================================================================

Run: a fresh clone of commit a2f1299 with a plain ``build/`` folder, an empty
HOME and a plain PATH, then ``make signoff NUM_THREADS=8`` from 17:50 to
21:36 UTC: every stage from synthesis through routing, the ECO stage, the
final stage and GDS, the whole ``signoff run signoff/krh.toml --record`` and
every own check. Stages up to routing gave the same figures as run r19
(global routing WNS -30.74 ps, hold +2.79 ps; detailed routing 0
violations).

Verdict
-------

From ``build/krh/logs/signoff.log``::

    SIGNOFF FAIL krh (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failure, in ``slack`` (``build/signoff/krh/report.json``)::

    fail hold/func/FF: -0.000324 ns (at least 0), m_axi_rdata[248] to u_front.u_reader.beat_data[248]_reg/D; 1 of 18053 endpoints miss, by 0.000324 ns in all
    fail hold/shift/FF: -0.000324 ns (at least 0), m_axi_rdata[248] to u_front.u_reader.beat_data[248]_reg/D; 1 of 18053 endpoints miss, by 0.000324 ns in all

``record`` is not applicable on a failing run: "16 figures were written to
runs/signoff.csv, not compared".

ECO stage (``build/krh/reports/5_eco.txt``)
-------------------------------------------

::

    routed, func                     slow  setup  WNS   -32.03  TNS    -41.23  failing endpoints 3
    routed, func                     slow  hold   WNS   -21.92  TNS    -68.20  failing endpoints 9
    routed, func                     fast  hold   WNS   -15.13  TNS   -421.60  failing endpoints 101
    control tree before matching: core minus control -39.0 ps at SS, -6.0 ps at FF
    control tree after removing 1 pads, the port pad BUFx2_ASAP7_75t_R: core minus control -10.2 ps at SS, 9.2 ps at FF
    hold repaired, func and shift    slow  setup  WNS     5.84  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    slow  hold   WNS     6.93  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    fast  hold   WNS     5.00  TNS      0.00  failing endpoints 0
    ECO cells: 256 new, 2 resized or moved; nets: 511 touched; 82609 nets unwired
    router violations: 0
    nets with antenna violations: 0
    routed ECO, func and shift       slow  setup  WNS     2.67  TNS      0.00  failing endpoints 0
    routed ECO, func and shift       slow  hold   WNS     3.34  TNS      0.00  failing endpoints 0
    routed ECO, func and shift       fast  hold   WNS    -1.13  TNS     -1.13  failing endpoints 1

The line ``signal wire length: 3666.5 um before the ECO, 8018.7 um after``
of the same report is not a wire length: the stage sums ``dbWire::length``,
which counts the entries of a wire's encoding, not its length. The routed
length from sign-off is 501,840 um.

The ECO's detailed route took 64.3 minutes (peak 30.1 GB) against 60.6
minutes (28.8 GB) for the routing stage, with the same settings. The full
reroute after repair moved the hold slack of the input path above from the
5 ps repair margin to -1.13 ps on the stage's extraction and -0.32 ps in
sign-off.

Sign-off figures against run r20 (the r19 layout without the ECO)
-----------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r22
     - r20
   * - setup, func, SS
     - +2.67 ps, ``g_group[1].window[1][5]_reg`` to ``g_group[1].product[1][11]_reg/D``
     - -32.03 ps, 3 endpoints
   * - hold, func, SS / TT / FF
     - +3.34 / +5.11 / -0.32 ps (1 endpoint, ``m_axi_rdata[248]``)
     - -21.92 / -16.92 / -15.90 ps
   * - setup at TT and FF
     - +163.4 ps and +226.2 ps
     - +149.3 ps and +209.1 ps
   * - clock-pin slew at TT
     - 26.1 ps, 0 of 8,412 pins over 60 ps
     - 26.1 ps
   * - port skew, clk / ctl_clk at SS
     - 27.8 ps / 15.7 ps (limits 46.9 / 93.8)
     - 27.6 ps / 15.8 ps
   * - data slew at SS
     - worst 0.305 ns at ``scan_out_buffer_4/A``, 0 pins over 0.32
     - 0.336 ns, 2 pins over
   * - IR drop
     - VDD 0.978%, VSS 0.896%
     - VDD 0.978%, VSS 0.896%
   * - cells (buffers and ties aside)
     - 65,967
     - 65,967
   * - cell area, wire length
     - 10,536 um2, 501,840 um
     - 10,517 um2, 501,483 um
   * - RTL comparison (``rtl``)
     - passes: 447 of 447 outputs, 7,872 of 8,495 registers' next states proved, 0 differences in 64 random runs
     - passed

The five worst setup paths in ``func`` at SS
(``build/signoff/krh/timing/func/SS/setup.rpt``, the two reset-port paths
under their path delay aside) are all in the correlator: +2.7, +4.3, +6.5,
+7.1 and +7.2 ps, from a window, descriptor or product register to a product
or group sum register.

Own checks
----------

- Power runs (``build/krh/reports/power_runs.txt``): full rate 23.143 mW of
  standard-cell power (47.134 mW in all), quarter rate 9.253 mW (40.0%,
  limit 40%), idle 2.720 mW (11.8%, limit 15%); 7,729 of 7,828 of the head's
  own flops gated (98.7%, limit 90%). ``POWER RUNS MET``. SRAM power (about
  24 mW) rests on typical-only views and is an estimate.
- Own layout checks: ``OWN CHECKS MET`` (core utilization 56.8%, rows 42.7%,
  SLVT 0%), and own-checks-broken saw each fault fail its check.
- Scan flush: ``SCAN FLUSH PASS`` on all 24 chains (8,408 flops); the broken
  netlist fails (``BROKEN CHAIN 5 DETECTED``).
- Reset simulation: ``RESET SIM PASS``; with the reset cut it fails.
- Views: every view reads back, and every broken view is refused.

What it decided
---------------

The ECO stage closed every class of r20 but one hold endpoint at FF, which
its own full reroute moved by 6 ps. Another ECO round would cost another full
detailed route. The miss is on an input path whose last logic cell is a
low-threshold AND2x4; its regular-threshold twin has the same size and pin
shapes and is slower. So a Vt trim stage follows the ECO (commit 377b676):
it swaps low-threshold logic cells on paths with less than 2 ps of hold for
their regular twins where setup through them keeps 5 ps, with no cell moved
and no wire changed. Its first version extracted the database again before
writing it; extraction rewrites the encoding of the wires, and the GDS
stream then stopped on the reader's warnings of short path segments on M2.
The stage now reads the ECO's own extraction and fails if any signal wire
changes (commit ca4f754). Run r23 continues this run with it.
