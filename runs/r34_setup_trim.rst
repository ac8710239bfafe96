r34: the Vt trim on setup, on the routed ECO of run r33
=======================================================

Run: ``make trim NUM_THREADS=2`` with the trim of commit f84c82a, on a copy
of run r33's routed ECO database (``5_eco.odb``) and its extracted
``5_eco.spef``. The final stage and sign-off were not run on the result.

Cause: run r33's ECO stage left setup at SS at -6.22 ps on three endpoints
after its reroute (``build/krh/reports/5_eco.txt``). Its setup repair had
stopped at -0.86 ps on one endpoint before the reroute. The trim so far
only swapped low-threshold cells to regular ones for hold.

From ``5_trim.txt``::

    routed ECO, func and shift       slow  setup  WNS    -6.22  TNS     -8.32  failing endpoints 3
    sped up _065857_: OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L, setup through it -1.31 to 14.43 ps at SS
    sped up _065909_: OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L, setup through it 3.73 to 13.21 ps at SS
    sped up _065977_: NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_L, setup through it 3.16 to 6.86 ps at SS
    sped up _068184_: XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L, setup through it -0.79 to 19.22 ps at SS
    cells sped up: 4
    Vt trimmed, func and shift       slow  setup  WNS    -6.22  TNS     -6.22  failing endpoints 1
    Vt trimmed, func and shift       slow  hold   WNS     2.01  TNS      0.00  failing endpoints 0
    Vt trimmed, func and shift       fast  hold   WNS     2.06  TNS      0.00  failing endpoints 0

Two of the three endpoints now meet setup, with hold unchanged. The third,
``u_core.u_correlator.g_group[3].product[1][4]_reg`` to
``g_group[3].group_sum[18]_reg/D`` at -6.22 ps, holds no regular-threshold
cell: its 16 logic cells are all low-threshold already. The path misses
because of skew. The launching register sits behind the product gate, whose
branch got two gate balancing buffers, and the capturing register behind
the partial-sum gate, which got none. With the derates the capture clock
arrives 42.5 ps before the launch clock at SS, of which the removal of
reconvergence pessimism gives back 30.4 ps. The tree of run r24 had the same path at +2.67 ps.

What it decided: the setup trim is kept, since it repairs what it can
without moving a cell or a wire. The last endpoint needs its capture
branch delayed (a balancing buffer behind the partial-sum gate, where hold
allows) or its launch branch advanced; neither was tried in this session.
