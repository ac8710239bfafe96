r33: release 1.2's first clean-checkout run
===========================================

Run: a fresh clone of commit 49c6b4e (the clock trees of runs r29 and r30,
the corrected arc writer, ``views-sta`` and ``power-breakdown`` in
``make signoff``) in a folder beside the specification's locked limits and
bench, so that sign-off's ``lock`` check is judged, with a plain ``build/``
folder, an empty HOME and a plain PATH. ``make signoff NUM_THREADS=12`` ran
from 22:20 UTC. Twelve threads, in place of release 1.1's eight, to fit the
landing time; the tree-stage and global-route results equal those of run
r30's work area at four threads line for line.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis
     - 22:23
     - the RTL of release 1.1
   * - floorplan to global placement and stitching
     - 22:33
     -
   * - placement, clock trees
     - 22:49
     - as run r30: setup -5.00 ps and hold +6.86 ps after the tree stage's repair
   * - global routing
     - 23:14
     - WNS -16.11 ps, hold -5.28 ps on estimated wires (r24: -30.74 and +2.79)
   * - detailed routing
     - 00:06
     - 49.4 minutes of detailed routing at 12 threads, peak 30.2 GB, 0 violations
   * - ECO stage
     - 01:03
     - 49.2 minutes of detailed routing, peak 32.1 GB
   * - Vt trim, final stage, GDS
     - 01:06
     -

ECO and sign-off
----------------

``build/krh/reports/5_eco.txt``::

    setup repaired, func and shift   slow  setup  WNS    -0.86  TNS     -0.86  failing endpoints 1
    hold repaired, func and shift    slow  hold   WNS     5.95  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    fast  hold   WNS     5.01  TNS      0.00  failing endpoints 0
    ECO cells: 240 new, 34 resized or moved; nets: 546 touched; 83190 nets unwired
    signal wire length: 501370.3 um before the ECO, 501634.9 um after
    routed ECO, func and shift       slow  setup  WNS    -6.22  TNS     -8.32  failing endpoints 3
    routed ECO, func and shift       slow  hold   WNS     2.01  TNS      0.00  failing endpoints 0
    routed ECO, func and shift       fast  hold   WNS     2.06  TNS      0.00  failing endpoints 0

The ECO's setup repair stopped 0.86 ps short (``RSZ-0062``) on
``u_core.u_correlator.g_group[3].group_sum[18]_reg/D``, and the reroute took
that path to -6.22 ps. Sign-off's ``slack`` check agrees::

    fail setup/func/SS: -0.006218 ns (at least 0), u_core.u_correlator.g_group[3].product[1][4]_reg/QN to u_core.u_correlator.g_group[3].group_sum[18]_reg/D; 3 of 18055 endpoints miss, by 0.00832 ns in all

Run r34 traces the path: every cell on it is already low-threshold, and it
misses on the skew between the correlator's product and partial-sum
branches. Hold meets at every corner. Every other check of the sign-off
run passed, ``lock``, ``mutants``, ``drc`` and ``lvs`` among them.
``record`` wrote this run's figures into the work area's runs/signoff.csv;
the committed file keeps release 1.1's.

Power runs
----------

``build/krh/reports/power_runs.txt`` on this run's final layout, typical
corner with extracted parasitics, against release 1.1 (run r27)::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         46.108           22.116     23.992   100.0%
    quarter_rate   7650-11650        32.640            8.652     23.988    39.1%
    idle           6459-10458        26.298            2.312     23.986    10.5%
      gated share of own flops           98.7%  limit  90.0%  met
    POWER RUNS MET

.. list-table:: Standard-cell power on the final layout (mW)
   :header-rows: 1

   * - run
     - r27 (release 1.1)
     - r33
   * - full rate
     - 23.143
     - 22.116
   * - quarter rate
     - 9.253 (40.0%)
     - 8.652 (39.1%)
   * - idle
     - 2.720 (11.8%)
     - 2.312 (10.5%)

Full-rate and idle power are below release 1.1's. Quarter rate is 39.1%,
not the aim's 37%. ``make power-breakdown`` on the same activity puts the
trunk at 0.505 mW (0.731 in run r28), the free-running branches at
0.722 mW (0.882) and the gated branches at 2.889 mW at full rate (3.536);
the windows again hold 115, 39 and 0 matches.

The make target ended in ``signoff: a part failed``: the sign-off run. Every
other part passed: ``OWN CHECKS MET``, ``SCAN FLUSH PASS``, ``RESET SIM
PASS`` and their broken-input runs failing as they must, ``POWER RUNS MET``,
the views' read-back with every broken view refused, ``views-compare`` with
both broken views failing at the changed arc, and ``views-sta`` with both
broken views failing at the changed port only.

Views
-----

``views-compare`` and ``views-sta`` (a part of ``make signoff``) passed on
all four views of this layout, which carry the corrected arc writer::

    krh_ss.lib      input setup: 1404 arcs of 702 ports; difference -4.068 to +11.643; optimistic at 66 arcs  PASS
    krh_ss_min.lib  input hold: difference -14.015 to -1.002; output hold: -0.001 to +12.987            PASS
    krh_ff.lib      input setup: difference -1.738 to +12.355; optimistic at 72 arcs                   PASS
    krh_ff_min.lib  input hold: difference -12.002 to -0.487; output hold: -0.001 to +11.472            PASS

As in run r32, the arcs that read optimistic before the measured parts are
taken out are AXI4-Lite input setup (port wire) and the ``ctl_clk`` chain
(clock pins), and the residual stays within 0.001 ps.

Layout picture
--------------

``build/krh/reports/final.png`` (``flow/picture.py`` on this run's final
database) is committed as doc/images/krh_final_r33.png.

What it decided
---------------

Release 1.2 is not signed off by this run: setup at SS misses by 6.22 ps.
Its sign-off ended in::

    SIGNOFF FAIL krh (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of this layout are not the release's. The setup trim of run
r34 and a fix of the skew on the last path come before the next
clean-checkout run.
