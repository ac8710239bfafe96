r36: release 1.2's clean-checkout run
=====================================

Run: a fresh clone of commit f498e70 in a folder beside the specification's
locked limits and bench, so that sign-off's ``lock`` check is judged, with a
plain ``build/`` folder, an empty HOME and a plain PATH.
``make signoff NUM_THREADS=12`` ran from 03:08 to 06:19 UTC, at the thread
count of run r33, so that every stage up to the ECO repeats that run.

The only flow change since run r33 is the Vt trim's setup pass with
launching registers (run r35). The ECO report, the trim report, the final
DEF and the final netlist are byte for byte those of run r35's work area,
and every report of the views, the port timing, the scan chains and the
power runs equals that work area's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis
     - 03:10
     - the RTL of release 1.1
   * - floorplan to global placement and stitching
     - 03:20
     -
   * - placement, clock trees
     - 03:36
     - tree-stage reports equal run r33's
   * - global routing
     - 04:04
     -
   * - detailed routing
     - 04:53
     - 45.8 minutes of detailed routing at 12 threads, peak 30.1 GB, 0 violations
   * - ECO stage
     - 05:45
     - 45.7 minutes of detailed routing, peak 32.0 GB
   * - Vt trim, final stage, GDS
     - 05:49
     -
   * - sign-off and own checks
     - 06:19
     - sign-off ended at 06:06

ECO, trim and sign-off
----------------------

``build/krh/reports/5_trim.txt``::

    routed ECO, func and shift       slow  setup  WNS    -6.22  TNS     -8.32  failing endpoints 3
    sped up u_core.u_correlator.g_group[3].product[1][4]_reg: SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, setup through it -6.22 to 23.60 ps at SS
    cells sped up: 20
    Vt trimmed, func and shift       slow  setup  WNS     3.39  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     2.01  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     2.06  TNS      0.00  failing endpoints 0

``build/krh/logs/signoff.log``::

    PASS  slack        36 of 36 items passed, 259 s
    figures: ... setup_slack_ns=0.003387 hold_slack_ns=0.001708 ...
    SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off slack (ps)
   :header-rows: 1

   * - check
     - run r33
     - run r36
   * - setup at SS
     - -6.2
     - +3.4 (``g_group[1].product[0][10]_reg`` to ``group_sum[15]_reg``)
   * - setup at TT, FF
     - +165.1, +224.9
     - +165.1, +224.9
   * - hold at SS, TT, FF
     - +2.1, +3.9, +1.7
     - +2.1, +3.9, +1.7

``record`` wrote the run's figures into runs/signoff.csv, which is
committed with this record.

Release bars
------------

``signoff run signoff/krh.toml --release -j 8 --out build/signoff/release``
in the same folder, on the same layout, from 06:11::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same bars at the documents commit 673b41a, in the same folder and on
the same layout (``--out build/signoff/release_docs``), gave the same
verdict: ``SIGNOFF PASS krh: 29 passed``.

A fresh clone of 673b41a passed ``.ci/run`` with an empty HOME
(``ci: every part passed``, 13.8 minutes).

Own checks and power
--------------------

The make target ended in ``signoff: every part ran to its end``:
``OWN CHECKS MET``, ``SCAN FLUSH PASS``, ``RESET SIM PASS``, their
broken-input runs failing as they must, ``POWER RUNS MET``, the views'
read-back with every broken view refused, and ``views-compare`` and
``views-sta`` passing on all four views with both broken views failing at
the changed arcs.

``build/krh/reports/power_runs.txt``::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         46.109           22.117     23.992   100.0%
    quarter_rate   7650-11650        32.640            8.652     23.988    39.1%
    idle           6459-10458        26.298            2.312     23.986    10.5%
      gated share of own flops           98.7%  limit  90.0%  met

.. list-table:: Standard-cell power on the final layout (mW)
   :header-rows: 1

   * - run
     - r27 (release 1.1)
     - r36 (release 1.2)
   * - full rate
     - 23.143
     - 22.117
   * - quarter rate
     - 9.253 (40.0%)
     - 8.652 (39.1%)
   * - idle
     - 2.720 (11.8%)
     - 2.312 (10.5%)

The 20 trimmed cells moved full-rate power by 0.001 mW against run r33.

Layout picture
--------------

``build/krh/reports/final.png`` (``flow/picture.py`` on this run's final
database) is committed as doc/images/krh_final_r36.png.

What it decided
---------------

Release 1.2 is signed off on this run's layout. The README, the
specification's power section, the integration notes and the review table
take their figures from it. Quarter rate stays above the aim of 37%, and
its row stays open.
