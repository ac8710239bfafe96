r27: release 1.1, one clean-checkout run beside the locked limits
=================================================================

Run: a fresh clone of commit 0faa65b (release 1.1's code, the same as
commit c978b69 in every file that a stage or check reads) in a folder beside
the specification's locked limits, so that sign-off's ``lock`` check is
judged, with a plain ``build/`` folder, an empty HOME and a plain PATH.
``make signoff NUM_THREADS=8`` ran from 15:04 to 19:03 UTC (3 hours 59
minutes) without a stop: every stage from synthesis to GDS, the ECO stage,
the Vt trim, the final stage, the whole
``signoff run signoff/krh.toml --record``, every own check with its
broken-input run, the power runs, the hand-off views with their read-back,
the block's port timing (``make port-slacks``) and the views' comparison
(``views-compare`` and ``views-compare-broken``). After it, in the same work
area and at the same commit,
``signoff run signoff/krh.toml --release -j 8 --out build/signoff/release``
ran from 19:05 to 19:28 UTC.

Release 1.1 changes only how the timing views are written and two report
lines. Every figure below equals the one of run r24 (release 1.0, commit
b69ae73) to the last digit shown.

Stage times
-----------

From the databases' write times and the router's log lines:

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis
     - 15:06
     - 70,377 cells
   * - floorplan to global placement and stitching
     - 15:16
     -
   * - placement, clock trees
     - 15:30
     -
   * - global routing
     - 15:53
     - WNS -30.74 ps (``build/krh/reports/5_grt_timing.txt``), as in runs r19 and r24
   * - detailed routing
     - 17:03
     - 66.0 minutes of detailed routing, peak 28.7 GB; 798,006 vias, as in runs r24 and r26
   * - ECO stage
     - 18:21
     - 69.4 minutes of detailed routing, peak 30.3 GB
   * - Vt trim, final stage, GDS
     - 18:25
     -
   * - sign-off, own checks, views and their comparison
     - 19:03
     - ``signoff: every part ran to its end``

Both detailed routes took longer than in run r24 (56.1 and 55.5 minutes)
with the same thread count and the same results; the run took 49 minutes
longer than r24's 3 hours 10 minutes, of which 24 are the two routes; the
rest was not broken down (the port timing and the views' comparison are new
parts of the run). The machine was not compared with r24's.

Same layout as release 1.0
--------------------------

A copy of run r24's final files was kept and compared with
this run's:

- ``6_final.def`` and ``6_final.v``: byte for byte the same (``cmp``).
- ``6_final.gds``: the same record stream; 990 bytes differ, all inside the
  date fields of the BGNLIB and BGNSTR records (a record-by-record
  comparison with those dates blanked found 11,633,732 equal records).
- The layout picture (``build/krh/reports/final.png``, flow/picture.py):
  the same image data as the committed doc/images/krh_final.png; only the
  PNG's time stamp differs. It was copied in from this run.
- Views: ``krh_ss.lib``, ``krh_ff.lib``, ``krh_ss_min.lib``,
  ``krh_ff_min.lib``, ``krh.lef``, ``krh.v`` and the port timing reports
  (``port_arcs_*.txt``, ``port_slacks_*.txt``) are byte for byte those that
  run r25 built from the r24 layout. ``krh.spef`` differs only in its
  ``*DATE`` line; ``krh.gds`` only in its dates; ``krh_func.sdc`` and
  ``krh_shift.sdc`` hold the same lines in another order (two
  ``set_timing_derate`` lines of one SRAM master are written in another
  place).

ECO and Vt trim
---------------

``build/krh/reports/5_eco.txt`` and ``5_trim.txt``, the same figures as in
run r24, with the wire length line that release 1.1 adds::

    ECO cells: 256 new, 2 resized or moved; nets: 511 touched; 82609 nets unwired
    router violations: 0
    nets with antenna violations: 0
    signal wire length: 502165.4 um before the ECO, 502519.3 um after
    routed ECO, func and shift       fast  hold   WNS    -1.13  TNS     -1.13  failing endpoints 1
    cells swapped: 3
    Vt trimmed, func and shift       slow  setup  WNS     2.67  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     3.34  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     1.79  TNS      0.00  failing endpoints 0

``build/krh/logs/6_final.log``: ``signal wire length: 502519.3 um``.
Sign-off's own figure is ``wire_length_um=501839.454``, the router's
``Total wire length = 501839 um``; the project's figure, the sum of
``dbWire.getLength`` over the signal nets, is larger by 680 um (0.14%).
Where the two counts differ was not examined.

Verdict
-------

From ``build/krh/logs/signoff.log``::

    SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` is judged here and passes (``0 of 1 locked files are missing or
changed``); in run r24 it was not applicable. ``record`` rewrote
runs/signoff.csv, and the file is byte for byte the committed one. The
release bars (``build/signoff/release``) ended in::

    SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing (18 of 18 items) against the committed
runs/signoff.csv and ``lock`` passing (2 of 2 items).

Sign-off figures (``build/signoff/krh/report.json``)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r27 (equal to r24)
   * - setup, func, SS / TT / FF
     - +2.67 ps (``g_group[1].window[1][5]_reg`` to ``g_group[1].product[1][11]_reg/D``) / +163.4 / +226.2 ps
   * - hold, func and shift, SS / TT / FF
     - +3.34 / +5.11 / +1.79 ps (FF: ``u_front.u_queue.read_data_valid_reg`` to the queue SRAM's ``ce_in``)
   * - output setup and hold
     - setup +25.2 ps at SS (``match_out_data[6]``); hold +36.8 ps at FF (``noc_out[28]``)
   * - clocks
     - slew 26.1 ps at TT, 0 of 8,412 pins over 60 ps; port skew clk 27.8 ps, ctl_clk 15.7 ps at SS
   * - mean clock arrival, clk and ctl_clk
     - SS 500.1 and 511.2 ps, FF 273.0 and 264.3 ps
   * - data slew
     - worst 0.305 ns at SS (``scan_out_buffer_4/A``), 0 pins over 0.32
   * - IR drop
     - VDD 0.978%, VSS 0.896%
   * - size
     - 70,377 cells at synthesis, 10,536 um2 of cells, 501,840 um of wire, 800,027 vias
   * - function
     - bench 16 of 16 items; gate-level bench 24 of 24; coverage 99.92% of lines, 99.85% of branches; mutants 26 of 30 and 14 of 20 (at the bar); ``rtl`` 447 of 447 outputs, 7,872 of 8,495 next states proved, 0 differences in 64 random runs of 20,000 cycles

One line of ``figures``::

    synth_cells=70377 die_area_um2=38497 core_area_um2=36774 cell_area_um2=10536 wire_length_um=5.0184e+05 power_mw=64.924 period_ns=0.9375 setup_slack_ns=0.00267 hold_slack_ns=0.001786 timed_endpoints=37026

Own checks and views
--------------------

- Power runs (``build/krh/reports/power_runs.txt``)::

      full_rate      5056-9056         47.134           23.143     23.992   100.0%
      quarter_rate   7650-11650        33.241            9.253     23.988    40.0%
      idle           6459-10458        26.706            2.720     23.986    11.8%
        idle to full_rate                  11.8%  limit  15.0%  met
        quarter_rate to full_rate          40.0%  limit  40.0%  met
        gated share of own flops           98.7%  limit  90.0%  met
      POWER RUNS MET

- Own layout checks: ``OWN CHECKS MET``, and every broken input failed its
  check. Scan flush: ``SCAN FLUSH PASS`` on all 24 chains, the broken
  netlist ``SCAN FLUSH FAIL``. Reset simulation: ``RESET SIM PASS``, with
  the reset cut ``RESET SIM FAIL``.
- Views read back (``build/krh/reports/views_readback.txt``), the four
  Liberty views among them, and every broken view is refused.
- ``views-compare`` (``build/krh/reports/views_compare_*.txt``), each of the
  four views::

      input setup: 1404 arcs, worst -0.000 ...
      input hold: 1404 arcs, worst -0.000 ...
      output setup: 918 arcs, worst -0.000 ...   (max views)
      output hold: 918 arcs, worst -0.000 ...    (min views)
      not compared: rst_n and ctl_rst_n setup, rise and fall (path delay bound)
      PASS

  The max views leave output hold unjudged, since their clock-to-output
  comes from the setup paths and exceeds the block's shortest path by up
  to 295.230 ps at SS and 162.305 ps at FF (``match_out_data[10]`` fall);
  the min views serve hold. ``views-compare-broken``: ``both broken views
  failed at the changed arc``.
- ``flow/views_tables.py`` with this run's views and port timing replaced
  the six generated tables of the integration notes; only their run name
  changed.

At the documents commit
-----------------------

The same work area was then moved to commit eba3b60 (this record, the
documents, the layout picture and signoff/pending without the row
``project:release_run``, on top of 0faa65b), and
``signoff run signoff/krh.toml --release -j 8 --out build/signoff/release2``
ran again from 19:31 to 19:53 UTC, on the same layout, and ended in::

    SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` (2 of 2) and ``record`` (18 of 18) passing. At the same time
``.ci/run`` on a fresh clone of eba3b60 with an empty HOME ended in
``ci: every part passed`` after 15 minutes 2 seconds (``real 15m2.494s``).
The tag ``v1.1`` is on the commit that adds this paragraph, which changes
only this record, the README's lines on the release bars and the run
names in the row ``project:reset_port_arcs`` of signoff/pending.

What it decided
---------------

Release 1.1 rests on this run: the README's table, the integration notes
and the review table take their figures from it. The row
``project:release_run`` left signoff/pending. ``make model-trace`` was not
part of this run; the trace of release 1.0's views stays that of run r25.
