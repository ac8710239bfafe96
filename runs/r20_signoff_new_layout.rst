r20: whole sign-off on the routed layout of the new netlist
==========================================================

Run: the clone of run r19 (a clean clone whose ``build/`` is a plain folder,
empty HOME, plain PATH) was fast-forwarded to commit 6794fe4, which changed
no input of any stage up to routing since r19 (only the README, run records,
a picture and the ECO stage, which was not yet in the chain). Then
``make signoff NUM_THREADS=8`` ran from r19's ``5_route.odb`` (its stamps
were unchanged): the final stage, the GDS, the whole
``signoff run signoff/krh.toml --record`` and every own check. This is not a
run from a clean checkout.

Verdict
-------

From ``build/krh/logs/signoff.log``::

    SIGNOFF FAIL krh (not signed off): 24 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``clocks``, ``electrical`` and ``record`` failed only on pending rows of run
r09 under which nothing failed any more ("nothing fails under the pending row
... remove the row"), apart from two slew pins in ``electrical`` below. The
r09 misses of clock-pin slew and scan-enable slew are gone.

Figures of the sign-off report (``build/signoff/krh/report.json``)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r20
     - r09
   * - setup, func, SS
     - -32.03 ps, 3 of 18,055 endpoints, ``u_core.u_correlator.g_group[1].product[1][5]_reg/QN`` to ``group_sum[15]_reg/D``
     - -23.51 ps, 12 endpoints (tile SRAM write data)
   * - hold, func, SS
     - -21.92 ps, 9 endpoints, ``u_weights.cmd_rdata[20]_reg/QN`` to ``u_regs.s_axil_rdata[20]_reg/D``
     - -10.98 ps, 1 endpoint (``scan_in[23]``)
   * - hold, func, TT
     - -16.92 ps, 14 endpoints, same path
     - -6.45 ps
   * - hold, func, FF
     - -15.90 ps, 110 endpoints, ``m_axi_rdata[241]`` to ``u_front.u_reader.beat_data[241]_reg/D``
     - -3.64 ps, 4 endpoints
   * - setup at TT and FF
     - +149.3 ps and +209.1 ps
     - +151.7 ps and +225.1 ps
   * - clock-pin slew at TT
     - 26.1 ps, 0 of 8,412 pins over 60 ps (so none over 50 ps)
     - 123.8 ps, 107 pins over
   * - port skew, clk / ctl_clk at SS
     - 27.6 ps / 15.8 ps (limits 46.9 / 93.8)
     -
   * - data slew at SS
     - 0.336 ns at ``u_noc.noc_out[283]_reg/D`` and 0.326 ns at ``noc_out[79]_reg/D`` (limit 0.32); none at TT or FF
     - 44 clock-gate test-enable pins up to 0.388 ns
   * - IR drop
     - VDD 0.978%, VSS 0.896%
     - VDD 0.98%, VSS 1.76%
   * - cells (buffers and ties aside)
     - 65,967
     - 65,715 at synthesis
   * - wire length
     - 501,483 um
     -

The VSS drop fell from 1.76% to 0.90% with the SRAM grid halo of run r17;
VDD is unchanged. Both rails now sit below 1%.

Control and core trees (review case R12)
----------------------------------------

Mean clock arrival at the registers, with the sign-off extraction
(``parasitics/SS.spef`` and ``FF.spef``) read into OpenROAD beside the final
database and the functional constraints:

.. list-table::
   :header-rows: 1

   * - corner
     - clk
     - ctl_clk
     - core minus control
     - after the clock tree stage (estimated wires)
   * - SS
     - 500.5 ps
     - 539.6 ps
     - -39.0 ps
     - -8.5 ps
   * - FF
     - 273.3 ps
     - 279.2 ps
     - -6.0 ps
     - +13.7 ps

The core tree arrives 48.7 ps earlier than estimated at SS, the control tree
18.1 ps earlier: the control tree's latency is mostly its ten root pad
buffers, whose delay the estimate gets right, while the core tree's is
mostly wire. The 20 ps bound is missed at SS. The hold misses at SS and TT
are this gap: ``cmd_rdata`` is launched by ``clk`` and captured by
``ctl_clk``.

A trial on the same extraction (script outside the repository, run once)
removed the root pad next to the port and then tried each buffer size for
the pad that was then next to the port::

    start                                     SS -39.0 FF -6.0
    removed ctl_clk_pad99328                  SS -18.3 FF  4.7
    port pad BUFx3                            SS  -7.8 FF 10.3
    port pad BUFx6f                           SS  -6.4 FF 10.8

Own checks on the same layout
-----------------------------

- Power runs (``build/krh/reports/power_runs.txt``): full rate 23.130 mW of
  standard-cell power (47.122 mW in all), quarter rate 9.252 mW (40.0%,
  limit 40%, met by 0.01 points), idle 2.721 mW (11.8%, limit 15%); 98.7% of
  the head's own flops gated (limit 90%). SRAM power (about 24 mW) rests on
  typical-only views and is an estimate.
- Own layout checks pass (core utilization 56.7%, SLVT 0%), and
  own-checks-broken saw each fault fail its check.
- Scan flush passes on all 24 chains (8,408 flops), and fails on the broken
  netlist. Reset simulation passes, and fails with the reset cut.
- Every view reads back, and every broken view is refused.

What it decided
---------------

The misses left are all of the kind that the ECO stage repairs on extracted
wires: three setup endpoints, hold on the domain crossing and on input ports,
and two slew pins. The clock tree gap at SS is a correlation error of the
clock wire estimate, and a pad removed after routing corrects it. So the
ECO stage goes into the chain (commit 4486278): it first matches the control
tree to the core tree on the extracted wires, then repairs slew, setup and
hold, and routes the design again from its guides. The sign-off rows of run
r09 leave signoff/pending.

The ECO's repair step on this database (first attempt, 4 threads) predicted
setup +5.56 ps and hold +6.93 ps at SS and +5.00 ps at FF, with 252 hold
buffers, 2 slew buffers and 2 resized cells. Its detailed route was stopped
after 10% of the first iteration, to free memory for the clean run.
