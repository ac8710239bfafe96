r08: clock trees and global routing
===================================

Runs: ``make cts`` and ``make grt`` on the placed database of run r03
(``NUM_THREADS`` = 8). The first tree was built at commit 7507e85 with
flow/cts.tcl as first written; the last one is the script of commit d07a94a.
Each CTS run took about 12 minutes, each global routing run about 25.

What the first tree showed
--------------------------

The tree builder put the 76 clock gates of ``clk`` on a tree of their own
(``Clock net "clk" for macros has 76 sinks``) and balanced the gated
branches coarsely. Registers arrived from 417 to 571 ps at SS. After global
routing and repair, the worst path ran between two gated groups of one
correlator lane group (``build/krh/reports/5_grt_timing.txt``)::

    Startpoint: u_core.u_correlator.g_group[1].descriptor[1][27]_reg
    Endpoint: u_core.u_correlator.g_group[1].product[1][60]_reg
     609.13 ^ u_core.u_correlator.g_group[1].descriptor[1][27]_reg/CLK
    1354.48 ^ u_core.u_correlator.g_group[1].product[1][60]_reg/CLK
             -100.27   slack (VIOLATED)

The descriptor registers of that group arrived at 545 ps on average, its
product registers at 457 ps. The registers on port paths were 15 to 65 ps
late against the mean arrival (``match_*``, 392 of 465 registers more than
47 ps off), because the mean was pulled down by the early groups.

Fixes in this run
-----------------

- Buffers ahead of each early gate's clock pin bring its registers towards
  the 90th percentile of the register arrivals (556 ps at SS). A buffer there
  takes 35 to 55 ps at SS. A first try counted 20 ps a buffer and overshot:
  the product registers of group 1 then launched at 701 ps and the
  product-to-sum path missed by 47 ps. The script now adds whole steps of
  40 ps over up to three rounds (46 and 11 buffers).
- The SRAM clock pins come off the net during the build and hang on the
  nearest leaf of the register tree (13 to 57 um from its driver).
- The control root is padded with BUFx4 until the two trees' mean arrivals
  match.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - gate balancing
   * - setup WNS at SS after CTS repair (ps)
     - -30.03
     - -17.74
   * - setup WNS at SS after global routing repair (ps)
     - -100.27
     - -22.52
   * - hold WNS after global routing repair (ps)
     - +6.07
     - +1.42
   * - hold buffers (CTS + global routing)
     - 7,664 + 398
     - 6,663 + 826
   * - mean arrival ``clk`` / ``ctl_clk`` at SS (ps)
     - 503.4 / 500.5
     - 532.6 / 532.4
   * - mean arrival ``clk`` / ``ctl_clk`` at FF (ps)
     - 270.3 / 258.4
     - 285.4 / 274.9
   * - control pad buffers
     - 8
     - 9
   * - port-path registers off the mean at SS (ps)
     - -63 to +67
     - -55 to +37 (8 of 1,348 beyond 47)

Mean arrivals are from ``build/krh/reports/5_cts_tree.txt`` (placement
estimate). The port-path offsets were measured with the mean-arrival script
that the constraints source, on global-routing parasitics. The remaining
setup misses at global routing are the correlator's product-to-sum paths
and one tile SRAM write path whose data passes a hold buffer (worst -22.5 ps
at SS).

The pass-through registers sit on 38 leaves of their own, 2 to 16 flops
each, no leaf spanning more than 27 um (review finding R11). Global routing
reported no overflow; the stage fails on any. Hold repair left 7,480
buffers in the database after global routing: 2,962 of them end on a scan
input, 266 on an SRAM input and the rest on functional data inputs. A smaller
hold margin or clustering the chains by leaf has not been tried yet.

Not checked here: clock-pin slew and the clock checks of sign-off, which
need the routed and extracted layout (run r09).
