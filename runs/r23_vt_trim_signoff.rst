r23: Vt trim, final stage and the whole sign-off on the layout of run r22
========================================================================

Run: the build folder of run r22 (``build/krh``, its databases and content
stamps; not its sign-off folder) was copied into a fresh clone of commit
ca4f754 with an empty HOME and a plain PATH, and ``make signoff
NUM_THREADS=8`` ran there from 21:41 UTC. Every stamp up to the ECO stage
held, since commits a2f1299 to ca4f754 changed no input of those stages
(only the Vt trim, the final stage's input, records and documents), so make
ran the Vt trim (``make trim``), the final stage and GDS, the whole
``signoff run signoff/krh.toml --record`` and every own check. This is not a
run from a clean checkout: the stages up to the ECO are those of run r22.

A first attempt of the trim at commit 377b676 extracted the database again
before writing it; the rewritten wires made the GDS reader warn of short
path segments on M2 and the stream stopped. Commit ca4f754 reads the ECO's
extraction instead; its final stage logs the same wiring count as run r22
(``signal wiring before fill: 82865 nets, 8018679 dbu``, a count of wire
entries, not a length), and the GDS streamed without reader warnings.

Vt trim (``build/krh/reports/5_trim.txt``)
-----------------------------------------

::

    routed ECO, func and shift       fast  hold   WNS    -1.13  TNS     -1.13  failing endpoints 1
    swapped _121168_: AND2x4_ASAP7_75t_L to AND2x4_ASAP7_75t_R, setup through it 71.40 to 63.68 ps at SS
    swapped _121185_: AND2x4_ASAP7_75t_L to AND2x4_ASAP7_75t_R, setup through it 72.79 to 66.12 ps at SS
    swapped _121334_: AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_R, setup through it 76.36 to 68.31 ps at SS
    cells swapped: 3
    Vt trimmed, func and shift       slow  setup  WNS     2.67  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     3.34  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     1.79  TNS      0.00  failing endpoints 0

Verdict
-------

From ``build/krh/logs/signoff.log``::

    SIGNOFF PASS krh: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote 16 figures to runs/signoff.csv, which is committed from
this run. The release bars (``signoff run signoff/krh.toml --release``, in
the same work area, ``--out build/signoff/release``, 22:10 to 22:33 UTC)
ended in::

    SIGNOFF PASS krh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing (18 of 18 items) against the runs/signoff.csv that
this run wrote.

Sign-off figures (``build/signoff/krh/report.json``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r23
     - r22
   * - setup, func, SS / TT / FF
     - +2.67 / +163.4 / +226.2 ps
     - +2.67 / +163.4 / +226.2 ps
   * - hold, func and shift, SS / TT / FF
     - +3.34 / +5.11 / +1.79 ps (FF: ``u_front.u_queue.read_data_valid_reg`` to the queue SRAM's ``ce_in``)
     - +3.34 / +5.11 / -0.32 ps
   * - output setup and hold at SS
     - +25.2 ps (``match_out_data[6]``), +109.3 ps (``noc_out[5]``)
     - the same
   * - clocks
     - slew 26.1 ps at TT, 0 of 8,412 pins over 60 ps; port skew clk 27.8 ps, ctl_clk 15.7 ps at SS
     - the same
   * - mean clock arrival, clk and ctl_clk
     - SS 500.1 and 511.2 ps, FF 273.0 and 264.3 ps
     - the same
   * - data slew
     - worst 0.305 ns at SS, 0 pins over 0.32
     - the same
   * - IR drop
     - VDD 0.978%, VSS 0.896%
     - the same
   * - cells, area, wire
     - 65,967 cells (70,377 at synthesis), 10,536 um2, 501,839 um, 800,027 vias
     - the same
   * - RTL comparison
     - 447 of 447 outputs; 7,872 of 8,495 next states proved, 623 compare points from 64 random runs of 20,000 cycles, 0 differences
     - the same

Excerpts
--------

From the sign-off report (``signoff run ... -v`` items of
``build/signoff/krh/report.json``)::

    pass setup/func/SS 0.00267 ns (at least 0), u_core.u_correlator.g_group[1].window[1][5]_reg/QN to u_core.u_correlator.g_group[1].product[1][11]_reg/D
    pass hold/func/SS 0.003343 ns (at least 0), u_core.u_output.u_fifo.entry[123]_reg/QN to u_core.u_output.u_fifo.read_pointer[1]_reg/SI
    pass hold/func/FF 0.001786 ns (at least 0), u_front.u_queue.read_data_valid_reg/QN to u_front.u_queue.u_queue_ram.u_macro/ce_in
    pass slew/func/TT 26.149 ps (at most 60), u_front.u_reader.beat_data[115]_reg/CLK; 0 of 8412 pins over
    pass port_skew/func/SS/clk 0.027834 ns (at most 0.046875), u_core.u_engine.g_lane[30].u_lane.weight_reg[2]_reg/CLK at 0.4722, mean 0.5001; 0 of 1375 port registers over
    pass drop/VDD 0.97843 % (at most 2), 6.85 mV at u_front.u_queue.u_queue_ram.u_macro (26.504, 36.72)
    pass drop/VSS 0.89629 % (at most 2), 6.27 mV at u_front.u_queue.u_queue_ram.u_macro (26.504, 36.336)
    pass rules 0 violations
    pass deck ran 258 rules; markers in build/signoff/krh/drc/violations.txt

From ``build/krh/reports/power_runs.txt``::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         47.134           23.143     23.992   100.0%
    quarter_rate   7650-11650        33.241            9.253     23.988    40.0%
    idle           6459-10458        26.706            2.720     23.986    11.8%
      idle to full_rate                  11.8%  limit  15.0%  met
      quarter_rate to full_rate          40.0%  limit  40.0%  met
      gated share of own flops           98.7%  limit  90.0%  met

Layout picture of the final database: doc/images/krh_final.png, made by
flow/picture.py in this run (``build/krh/reports/final.png``).

Own checks
----------

- Power runs (``build/krh/reports/power_runs.txt``): full rate 23.143 mW of
  standard-cell power (47.134 mW in all), quarter rate 9.253 mW (40.0%,
  limit 40%), idle 2.720 mW (11.8%, limit 15%); 7,729 of 7,828 of the head's
  own flops gated (98.7%, limit 90%). ``POWER RUNS MET``. The figures equal
  those of run r22 to the last digit shown. SRAM power (about 24 mW) rests
  on typical-only views and is an estimate.
- Own layout checks: ``OWN CHECKS MET``, and own-checks-broken saw every
  fault fail its check.
- Scan flush: ``SCAN FLUSH PASS`` on all 24 chains (8,408 of 8,408 flops
  traced, 84 of 84 clock gates on ``scan_en``); the broken netlist fails.
- Reset simulation: ``RESET SIM PASS``; with the reset cut it fails.
- Views: every view reads back (81,078 instances of 132 masters in the
  netlist view), and every broken view is refused.

What it decided
---------------

The layout signs off. It is the release layout: the views of
``build/krh/views/`` and the integration notes come from it.
