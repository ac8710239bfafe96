r37: release 1.3's clean-checkout run, with the outline fixed in the flow
=========================================================================

Run: a fresh clone of commit 7ace1a7 in a folder beside the specification's
locked limits and bench, so that sign-off's ``lock`` check is judged, with a
plain ``build/`` folder, an empty HOME and a plain PATH.
``make signoff NUM_THREADS=12`` ran from 13:57 to 17:54 UTC, at the thread
count of runs r33 and r36.

The flow change since run r36 is the outline: the floorplan stage takes the
core from ``CORE_SIZE`` (243.216 x 151.200 um in the flow's configuration)
instead of deriving it from the synthesized cell area, and the CI floorplan
check compares die and core with the fixed outline exactly. The clock tree
stage changed only in a comment, which reruns it by content.

Outcome: the layout of run r36. On commit 1c39983's synthesis the floorplan
database built with the derivation and the one built with ``CORE_SIZE`` were
equal byte for byte (a work area of this session). In this run every figure
that the committed record of run r36 gives came out the same: the ECO report
and the trim report line for line (equal to run r33's up to the ECO and to
run r36's after it), runs/signoff.csv rewritten unchanged by ``record``, the
power report, the six generated tables of the integration notes
(``make views-tables RUN=r36`` into a copy, no difference), and the layout
picture's image data. The final DEF and GDS of run r36 were not on this
machine, so they were not compared byte for byte. No figure differs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis, floorplan
     - 14:00
     - ``core 243.216 x 151.200 um, die 247.536 x 155.520 um, utilization 54.0%``
   * - power grid to global placement and stitching
     - 14:11
     -
   * - placement, clock trees
     - 14:27
     -
   * - global routing
     - 14:56
     -
   * - detailed routing
     - 15:56
     - 57.1 minutes of detailed routing at 12 threads, peak 30.7 GB, 0 violations
   * - ECO stage
     - 17:06
     - 62.0 minutes of detailed routing, peak 31.7 GB
   * - Vt trim, final stage, GDS
     - 17:10
     -
   * - sign-off and own checks
     - 17:54
     - sign-off ended at 17:35

Detailed routing took 57.1 and 62.0 minutes here against 45.8 and 45.7 in
run r36 at the same thread count, on another machine of the same kind.

ECO, trim and sign-off
----------------------

``build/krh/reports/5_eco.txt`` (excerpt)::

    hold repaired, func and shift    slow  hold   WNS     5.95  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    fast  hold   WNS     5.01  TNS      0.00  failing endpoints 0
    ECO cells: 240 new, 34 resized or moved; nets: 546 touched; 83190 nets unwired
    signal wire length: 501370.3 um before the ECO, 501634.9 um after
    routed ECO, func and shift       slow  setup  WNS    -6.22  TNS     -8.32  failing endpoints 3

``build/krh/reports/5_trim.txt`` (excerpt)::

    cells sped up: 20
    Vt trimmed, func and shift       slow  setup  WNS     3.39  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     2.01  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     2.06  TNS      0.00  failing endpoints 0

``build/krh/logs/signoff.log``::

    PASS  slack        36 of 36 items passed, 476 s
    figures: ... die_area_um2=38497 core_area_um2=36774 ... setup_slack_ns=0.003387 hold_slack_ns=0.001708 ...
    SIGNOFF PASS krh: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release bars
------------

``signoff run signoff/krh.toml --release -j 12 --out build/signoff/release``
in the same folder, on the same layout, from 17:55 to 18:15::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS krh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A fresh clone of f0baefa, the commit that records this run, passed
``.ci/run`` with an empty HOME (``ci: every part passed``, 14.3 minutes).

Own checks and power
--------------------

The make target ended in ``signoff: every part ran to its end``:
``OWN CHECKS MET``, ``SCAN FLUSH PASS``, ``RESET SIM PASS``, their
broken-input runs failing as they must, ``POWER RUNS MET``, the views'
read-back with every broken view refused, and ``views-compare`` and
``views-sta`` passing on all four views with both broken views failing at
the changed arc.

``build/krh/reports/power_runs.txt``::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         46.109           22.117     23.992   100.0%
    quarter_rate   7650-11650        32.640            8.652     23.988    39.1%
    idle           6459-10458        26.298            2.312     23.986    10.5%
      gated share of own flops           98.7%  limit  90.0%  met

Floorplan check in CI
---------------------

``make ci-floorplan ci-floorplan-broken`` on a work area of commit 7ace1a7
(2 threads)::

    PASS die 247.536 x 155.520 um from (0, 0), fixed at 247.536 x 155.520 um from the origin
    PASS core (2.160, 2.160) to (245.376, 153.360) um, fixed at (2.160, 2.160) to (245.376, 153.360)
    PASS utilization 54.0% at the floorplan (build/krh/3_scan.odb), target 54% within 3 points
    check_floorplan: all targets met
    FAIL die 247.104 x 155.520 um from (0, 0), fixed at 247.536 x 155.520 um from the origin
    FAIL core (2.160, 2.160) to (244.944, 153.360) um, fixed at (2.160, 2.160) to (245.376, 153.360)
    check_floorplan: 2 failures
    ci-floorplan-broken: the narrower outline failed at the die and the core

Layout picture
--------------

``build/krh/reports/final.png`` (``flow/picture.py`` on this run's final
database) is committed as doc/images/krh_final_r37.png; its image data
equals run r36's picture.

What it decided
---------------

Release 1.3 is signed off on this run's layout, which is release 1.2's. No
ECO script or metal patch became unneeded, since the layout did not change.
