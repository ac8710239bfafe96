r35: the setup trim with launching registers, on run r33's routed ECO
=====================================================================

Run: the Vt trim of commit f498e70, then the final stage, the GDS stream and
``signoff run signoff/krh.toml --only timing,equiv -j 3``, in a copy of run
r33's work area (commit 49c6b4e with flow/trim.tcl of f498e70). No stage
before the trim ran again: every content stamp up to the ECO held.

Cause: run r34 left one endpoint at -6.22 ps at SS,
``u_core.u_correlator.g_group[3].product[1][4]_reg/QN`` to
``g_group[3].group_sum[18]_reg/D``. Its logic is all low-threshold, and
its capture clock arrives 42.5 ps before its launch clock (the product
branch has two gate balancing buffers, the partial-sum branch none). Hold
into ``group_sum[18]_reg`` had 89.5 ps at FF, and the launching register
was still a regular-threshold SDFHx1.

Change: the setup pass of the trim also takes the launching register of a
failing path. Its low-threshold twin has the same size and pin shapes; the
swap stays only where setup through its output gains, hold through it keeps
2 ps at every corner, setup at its own data pins (D and SI) at SS does not
fall below zero and hold there keeps 2 ps. The pass works on every path
below 3 ps at SS, so that the paths it leaves keep a little margin.

From ``5_trim.txt``::

    routed ECO, func and shift       slow  setup  WNS    -6.22  TNS     -8.32  failing endpoints 3
    sped up u_core.u_correlator.g_group[3].product[1][4]_reg: SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, setup through it -6.22 to 23.60 ps at SS
    ...
    cells sped up: 20
    cells swapped: 0
    Vt trimmed, func and shift       slow  setup  WNS     3.39  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       slow  hold   WNS     2.01  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  setup  WNS   225.34  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     2.06  TNS      0.00  failing endpoints 0

The 20 cells are 9 launching registers of the correlator (SDFHx1) and 11
logic cells on paths below 3 ps. With the pass limited to failing paths
(slack below zero) it swapped 9 cells and left setup at +0.27 ps.

Sign-off on the result (worst slack of ``setup.rpt`` and ``hold.rpt`` in
ns, ``build/signoff/v35/timing``)::

    func  SS setup 0.0034 hold 0.0024     shift SS setup 5.5307 hold 0.0021
    func  FF setup 0.2249 hold 0.0017     shift FF setup 5.6964 hold 0.0017
    func  TT setup 0.1651 hold 0.0046     shift TT setup 5.6356 hold 0.0039

Run r33's sign-off gave the same hold figures and -0.0062 ns of setup at
SS. ``slack`` (36 of 36), ``equiv``, ``parasitics``, ``electrical``,
``corners``, ``exceptions``, ``constrained``, ``clocks`` and ``sdc``
passed::

    figures: period_ns=0.9375 setup_slack_ns=0.003387 hold_slack_ns=0.001708 timed_endpoints=37026 exceptions=5 excepted_endpoints=4 max_delays_ns=0.9375
    SIGNOFF PARTIAL krh (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

A second run on the same layout, ``--only
gatesim,rtl,structure,crossings,power,placement -j 3``, passed all six::

    SIGNOFF PARTIAL krh (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, size, equiv, frozen, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The gate-level bench ran on the final netlist with the low-threshold
registers (24 of 24 items). The ``rtl`` check proved 447 of 447 outputs
and 7,868 of 8,495 next states equal to the RTL, and found 0 differences in
64 random runs of 20,000 cycles for the rest, as in run r33.
DRC, LVS and the own checks were not run on this layout.

What it decided: the trim of commit f498e70 goes into the release 1.2
clean-checkout run (run r36), which started from a clean clone of that
commit at twelve threads, as run r33 did, before this run ended.
