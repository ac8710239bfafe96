r24: release 1.0, one clean-checkout run of the whole flow and sign-off
======================================================================

Run: a fresh clone of commit b69ae73 (release 1.0 as committed) with a plain
``build/`` folder, an empty HOME and a plain PATH, then
``make signoff NUM_THREADS=8`` from 23:58 to 03:08 UTC (3 hours 10 minutes),
without a stop: every stage from synthesis to GDS, the ECO stage, the Vt
trim, the final stage, the whole ``signoff run signoff/krh.toml --record``
and every own check. After it, in the same work area,
``signoff run signoff/krh.toml --release -j 8 --out build/signoff/release``.

This run replaces the two-step figures of runs r22 and r23 with one run of
one commit. Every figure below equals the one of r22 and r23 to the last
digit shown: the stages repeat exactly at a fixed thread count.

Stage times
-----------

From the databases' write times and the router's log lines:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis
     - 23:59
     - 70,377 cells
   * - floorplan to global placement
     - 00:08
     -
   * - placement, clock trees
     - 00:20
     -
   * - global routing
     - 00:38
     - WNS -30.74 ps, hold +2.79 ps (``build/krh/reports/5_grt_timing.txt``), as in run r19
   * - detailed routing
     - 01:37
     - 56.1 minutes of detailed routing, peak 28.4 GB, 0 violations
   * - ECO stage
     - 02:40
     - 55.5 minutes of detailed routing, peak 29.8 GB
   * - Vt trim, final stage, GDS
     - 02:42
     -
   * - sign-off and own checks
     - 03:08
     - ``signoff: every part ran to its end``

The routing times are shorter than in run r22 (60.6 and 64.3 minutes), on
another machine of the same kind.

ECO and Vt trim
---------------

``build/krh/reports/5_eco.txt`` and ``5_trim.txt`` hold the same lines as in
runs r22 and r23::

    routed, func                     slow  setup  WNS   -32.03  TNS    -41.23  failing endpoints 3
    routed, func                     fast  hold   WNS   -15.13  TNS   -421.60  failing endpoints 101
    control tree after removing 1 pads, the port pad BUFx2_ASAP7_75t_R: core minus control -10.2 ps at SS, 9.2 ps at FF
    ECO cells: 256 new, 2 resized or moved; nets: 511 touched; 82609 nets unwired
    routed ECO, func and shift       fast  hold   WNS    -1.13  TNS     -1.13  failing endpoints 1
    cells swapped: 3
    Vt trimmed, func and shift       slow  setup  WNS     2.67  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     3.34  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     1.79  TNS      0.00  failing endpoints 0

Verdict
-------

From ``build/krh/logs/signoff.log``::

    SIGNOFF PASS krh: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` rewrote runs/signoff.csv; the file is byte for byte the one that
run r23 wrote and that is committed. The release bars
(``build/signoff/release``) ended in::

    SIGNOFF PASS krh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``record`` passing (18 of 18 items) against the committed
runs/signoff.csv, from 03:09 to 03:32 UTC.

Sign-off figures (``build/signoff/krh/report.json``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r24
   * - setup, func, SS / TT / FF
     - +2.67 ps (``g_group[1].window[1][5]_reg`` to ``g_group[1].product[1][11]_reg/D``) / +163.4 / +226.2 ps
   * - hold, func and shift, SS / TT / FF
     - +3.34 / +5.11 / +1.79 ps (FF: ``u_front.u_queue.read_data_valid_reg`` to the queue SRAM's ``ce_in``)
   * - output setup and hold
     - setup +25.2 ps at SS (``match_out_data[6]``); hold +109.3 ps at SS (``noc_out[5]``), +36.8 ps at FF (``noc_out[28]``)
   * - clocks
     - slew 26.1 ps at TT, 0 of 8,412 pins over 60 ps; port skew clk 27.8 ps, ctl_clk 15.7 ps at SS
   * - mean clock arrival, clk and ctl_clk
     - SS 500.1 and 511.2 ps, FF 273.0 and 264.3 ps
   * - data slew
     - worst 0.305 ns at SS (``scan_out_buffer_4/A``), 0 pins over 0.32
   * - IR drop
     - VDD 0.978%, VSS 0.896%
   * - size
     - 70,377 cells at synthesis, 10,536 um2 of cells, 501,840 um of wire
   * - function
     - bench 16 of 16 items; gate-level bench 24 of 24; coverage 99.92% of lines, 99.85% of branches; mutants 26 of 30 and 14 of 20 (at the bar)

Excerpts
--------

Items of ``build/signoff/krh/report.json`` (status, item, text)::

    pass lines 99.92 % (at least 90), 1245 of 1246 covered; not rtl/krh_regs.sv:158; see build/signoff/krh/coverage/uncovered.txt
    pass branches 99.851 % (at least 90), 669 of 670 covered; not rtl/krh_regs.sv:158 (case); see build/signoff/krh/coverage/uncovered.txt
    pass all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent); see build/signoff/krh/mutants/mutants.csv
    pass control 70 % (at least 70), 14 of 20 caught (0 others proved equivalent); see build/signoff/krh/mutants/mutants.csv
    pass drop/VDD 0.97843 % (at most 2), 6.85 mV at u_front.u_queue.u_queue_ram.u_macro (26.504, 36.72)
    pass drop/VSS 0.89629 % (at most 2), 6.27 mV at u_front.u_queue.u_queue_ram.u_macro (26.504, 36.336)
    pass setup/func/SS 0.00267 ns (at least 0), u_core.u_correlator.g_group[1].window[1][5]_reg/QN to u_core.u_correlator.g_group[1].product[1][11]_reg/D
    pass output_setup/func/SS 0.025178 ns (at least 0), u_core.u_output.u_fifo.read_pointer[0]_reg/QN to match_out_data[6]
    pass hold/func/SS 0.003343 ns (at least 0), u_core.u_output.u_fifo.entry[123]_reg/QN to u_core.u_output.u_fifo.read_pointer[1]_reg/SI
    pass hold/func/FF 0.001786 ns (at least 0), u_front.u_queue.read_data_valid_reg/QN to u_front.u_queue.u_queue_ram.u_macro/ce_in
    pass output_hold/func/FF 0.03678 ns (at least 0), u_noc.noc_out[28]_reg/QN to noc_out[28]
    pass port_skew/func/SS/clk 0.027834 ns (at most 0.046875), u_core.u_engine.g_lane[30].u_lane.weight_reg[2]_reg/CLK at 0.4722, mean 0.5001; 0 of 1375 port registers over
    pass port_skew/func/SS/ctl_clk 0.015652 ns (at most 0.09375), u_regs.s_axil_rdata[21]_reg/CLK at 0.4956, mean 0.5112; 0 of 313 port registers over
    pass slew/func/TT 26.149 ps (at most 60), u_front.u_reader.beat_data[115]_reg/CLK; 0 of 8412 pins over

From the same report, one line of ``figures``::

    synth_cells=70377 die_area_um2=38497 core_area_um2=36774 cell_area_um2=10536 wire_length_um=5.0184e+05 power_mw=64.924 period_ns=0.9375 setup_slack_ns=0.00267 hold_slack_ns=0.001786 timed_endpoints=37026

Own checks
----------

- Power runs (``build/krh/reports/power_runs.txt``)::

      full_rate      5056-9056         47.134           23.143     23.992   100.0%
      quarter_rate   7650-11650        33.241            9.253     23.988    40.0%
      idle           6459-10458        26.706            2.720     23.986    11.8%
        idle to full_rate                  11.8%  limit  15.0%  met
        quarter_rate to full_rate          40.0%  limit  40.0%  met
        gated share of own flops           98.7%  limit  90.0%  met
      POWER RUNS MET

  SRAM power (about 24 mW) rests on typical-only views and is an estimate.
- Own layout checks: ``OWN CHECKS MET`` (core utilization 56.8%, rows
  42.7%, SLVT 0%, gated flops 98.7%), and own-checks-broken saw every fault
  fail its check.
- Scan flush: ``SCAN FLUSH PASS`` on all 24 chains; the broken netlist fails
  (``BROKEN CHAIN 5 DETECTED``).
- Reset simulation: ``RESET SIM PASS``; with the reset cut,
  ``RESET SIM FAIL``.
- Views: every view reads back (``krh.v reads: 81078 instances of 132
  masters``; ``krh.gds reads: ... empty abstracts to merge: fakeram7_128x64
  1, fakeram7_64x256 1, fakeram_256x128 6``), and every broken view is
  refused.

Layout picture of the final database: doc/images/krh_final.png, made by
flow/picture.py in this run (``build/krh/reports/final.png``). Its image
data equal those of the picture of run r23; only the PNG's time stamps
differ.

Port slacks against the timing models
-------------------------------------

After the run, ``flow/port_slacks.tcl`` (commit after b69ae73; not a part of
``make signoff``) timed the ports of this run's final database with its
views' SPEF at SS and FF, with and without the driving cell, and
``make views-tables RUN=r24`` set the slacks beside the models' margins
(integration notes, *Timing models against the block's own timing*). The
block's output setup (+25.2 ps, ``match_out_data[6]``) and output hold
(+109.3 ps at SS, +36.8 ps at FF) equal sign-off's. The models are
optimistic on the inputs: by 88 to 129 ps of setup and 10 to 52 ps of hold
at SS. With a step at the pin in place of the driving cell, the worst input
of three interfaces misses hold (``scan_in[23]`` by 22.9 ps at SS). Run with
``PORT_DRIVING_CELL=2`` the script stops (``PORT_DRIVING_CELL is '2', not 0
or 1``); a copy of it without the SPEF step, on this run's clock-tree
database with constraints that have no port delays, stopped naming every
interface without a timed path; and ``flow/views_tables.py`` stops on an
unparsed line of a slack report.

CI
--

``.ci/run`` on a fresh clone of commit ad4a0bc (the records and documents of
this run added to b69ae73) with an empty HOME and a plain PATH ended in
``ci: every part passed`` after 13 minutes 39 seconds (``real 13m38.836s``).

At the closing commit
---------------------

The same work area was then moved to commit 0f0b8b4 (this record, the
documents and the port-slack report added to b69ae73), and
``make signoff NUM_THREADS=8`` ran again from 03:51 to 04:12 UTC. No content
stamp changed, so no stage was rebuilt; the whole sign-off and every own
check ran again and ended in::

    SIGNOFF PASS krh: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: every part ran to its end

with the same figures. (A first start of this step, at 03:49, ran on a work
area with an uncommitted change and was stopped after a minute.)

Release bars with every open item listed
----------------------------------------

After signoff/pending took a project row for every open item (commit
688a02f), ``signoff run signoff/krh.toml --release -j 8 --out
build/signoff/release2`` ran again in the same work area at that commit,
from 04:31 UTC, and ended in::

    SIGNOFF PASS krh: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``.ci/run`` on a fresh clone of 688a02f with an empty HOME ended in
``ci: every part passed`` after 15 minutes 43 seconds.

What it decided
---------------

Release 1.0 rests on this one run. The README's table, the specification's
power figures and the integration notes take their figures from it.
