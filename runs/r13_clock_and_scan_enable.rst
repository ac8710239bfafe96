r13: clock-pin slew, SRAM clock drivers and the scan enable tree
=================================================================

Runs: ``flow/cts.tcl`` and ``flow/grt.tcl`` on the placed database of run
r09 (``5_place.odb``, same netlist), 4 threads. Run r13 is the final
script. Four trial trees were built on the way (r13a to r13d below), and
r13a was taken through global routing. Each clock tree stage took 16 to 17
minutes and the global routing stage 20 minutes. Global routing of r13 had
routed without overflow and finished setup repair at -8.81 ps at SS
(``u_core.u_correlator.g_group[3].product[1][30]_reg/D``) when this was
written. Its hold repair had not finished, so the table gives global-route
figures for r13a. Detailed routing and sign-off were not run.

Causes
------

Run r09 failed the clock-pin slew limit (123.8 ps at TT against 60, 107 of
8,408 pins) and the scan enable slew limit (0.388 ns at SS against 0.32,
44 clock gate SE pins). Reading the r09 tree database showed four causes:

- Global placement leaves each clock gate beside its enable logic, 25 to
  120 um from its registers (``u_beat_gate`` 120 um, the correlator gates of
  group 3 about 80 um). The gated tree then starts far from its registers.
- The tree builder sets branch points without regard to the SRAMs. Leaf
  buffers that fell on a tile SRAM were legalized to its far side. In the
  correlator, 75 leaf buffers stood more than 15 um from the centre of their
  registers, the worst 92 um (``clkbuf_3_7_0_..g_group[1].clk_descriptor``,
  7 registers within 4 um of each other, driver in the next channel).
- Leaves of 16 registers spanning up to 70 um, and a few registers hung
  straight on a branch net that spans 100 um or more
  (``u_front.u_buffers.b_read_slot_reg``, ``u_front.u_reader.err_resp[1]_reg``).
- The SRAM clock pins loaded existing register leaves, the weight SRAM
  57 um from its driver (117.6 ps at TT after the tree).

The scan enable was left by ``repair_design`` in placement as chains of up
to 14 BUFx24 with 40 to 74 loads each, spanning up to 86 um. It passed at
placement (0.212 ns) and failed once routed, because the repairs after the
tree ran with ``scan_en`` under case analysis and skipped the net.

Changes
-------

In ``flow/cts.tcl``:

- Each clock gate is moved to the centre of its registers before the tree.
- The repair buffers behind ``scan_en_buffer`` are removed and the 8,484
  test enables are driven from a planned tree: 315 BUFx8 (at most 40 loads
  within 20 um), 35 BUFx12 (10 within 60 um) and 8 BUFx12 (6 within
  150 um) fed from the port buffer, then ``repair_design`` with ``scan_en``
  free.
- Tree clustering at 12 sinks and 20 um (was 16 and 40).
- After the tree, registers on a branch net get a BUFx8 leaf of their own
  on that net, every leaf buffer is moved to the centre of its registers,
  and a leaf spanning more than 20 um is split with a copy of its buffer on
  the same input net (38 leaves). Clock gates are left on their branch nets.
- Each SRAM clock pin gets a BUFx8 beside the pin, fed from the net one
  level above the register leaves. The weight SRAM has no leaf within 30 um,
  so it is fed from two levels above through a BUFx12 beside the nearest
  branch buffer.
- The last control pad buffer is resized for the smallest mean arrival gap
  at SS.
- ``scan_en`` is released for ``repair_design`` and both ``repair_timing``
  calls after the tree, and held low again after them.

In ``flow/grt.tcl``, ``scan_en`` is released for ``repair_design`` and both
``repair_timing`` calls as well. ``flow/place.tcl`` is unchanged.

Results
-------

Clock-pin slew is measured at TT (typical Liberty of both threshold
flavours, the SRAMs' own typical views) on 8,496 clock pins: flops, clock
gates and the eight SRAMs. Setup and hold are the worst of all path groups
in ``func``. The global-route figures come from a fresh ``global_route`` of
the written database in a separate session, with the same layer adjustment,
so that r09 and r13 are estimated alike. That estimate reads 35 to 40 ps
worse in setup than the stage's own report, which is quoted beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - r09 at CTS
     - r13 at CTS
     - r09 at global route
     - r13a at global route
   * - worst clock-pin slew at TT (ps)
     - 117.6
     - 36.2
     - 156.7
     - 95.1
   * - clock pins above 50 ps at TT
     - 192
     - 0
     - 200
     - 3
   * - clock pins above 60 ps at TT
     - 73
     - 0
     - 144
     - 2
   * - worst SRAM clock pin slew at TT (ps)
     - 117.6
     - 30.1
     - 156.7
     - 32.1
   * - worst scan enable pin slew at SS (ns)
     - 0.212
     - 0.102
     - 0.343
     - 0.150
   * - setup WNS at SS (ps)
     - -17.74
     - -14.74
     - -63.11 (stage report -22.52)
     - -34.35 (stage report -12.01)
   * - setup WNS at FF (ps)
     - +215.43
     - +219.08
     - +207.29
     - +216.66
   * - hold WNS at SS (ps)
     - +7.32
     - -2.83 (stage report +7.93)
     - +3.61
     - +8.13
   * - hold WNS at FF (ps)
     - -3.77
     - -0.43
     - -7.69 (stage report +1.42)
     - -1.77 (stage report +7.55)
   * - mean arrival, core minus control, SS (ps)
     - +0.2
     - -3.3
     - +3.9
     - +2.4
   * - mean arrival, core minus control, FF (ps)
     - +10.5
     - +7.5
     - +14.5
     - +13.8

Run r13a is the tree without the branch-net leaves (the SRAM feed, leaf
moves and splits included). Its two pins above 60 ps at global route are
the two registers on branch nets, which the final script gives leaves of
their own. At CTS r13a read 97.9 ps worst with 3 pins above 50 ps. The
stage report of r13a at global routing::

    worst slack max -12.01
    worst slack min 7.55
    tns max -33.79
    Design area 20852 um^2 57% utilization.

with no overflow (``Total 4525046 844646 18.67% 0 / 0 / 0``), no antenna
violation and no slew, capacitance or fanout violator. The worst setup path
is ``u_core.u_correlator.g_group[3].product[1][30]_reg/D``, as in r09.

The r13 column is the final script at CTS. Its stage report reads::

    slow mean arrival: clk 526.6 ps, ctl_clk 529.9 ps, core minus control -3.3 ps
    fast mean arrival: clk 280.6 ps, ctl_clk 273.1 ps, core minus control 7.5 ps
    worst slack max -14.74
    worst slack min 7.93

The setup miss is the A-tile write path
(``u_front.u_reader.outstanding[3]_reg`` to
``u_front.u_buffers.g_tile[2].u_high.u_macro/wd_in[114]``), whose fix is in
the RTL. The next endpoint is at -0.14 ps. The hold miss of the measuring
session (``u_core.u_output.current[29]_reg/SI``) is a scan input path, which
the stage repairs with ``scan_en`` free and reports at +7.93 ps. Hold
figures of scan inputs differ by about 10 ps between the stage report and
the measuring session, in r09 as well.

SRAM clock arrival at TT against the mean register arrival (r13 at CTS):
the tiles arrive 10 to 42 ps after the mean, the match queue SRAM 9 ps
after it and the weight SRAM 27 ps after it (r09: 30 to 100 ps after).
Hold at the SRAM inputs keeps 8.5 ps beyond the SRAMs' own 50 ps hold time
at FF and 79.4 ps at SS.

Trials
------

- r13b: the branch-net leaves also took clock gates. A BUFx8 ahead of
  ``u_burst_gate`` delayed its whole branch and the A-tile write path
  missed by 30.2 ps at SS after the tree. The final script leaves clock
  gates on their branch nets.
- r13c: a check that counted any register pin, not only clock pins, put
  5,835 BUFx8 on data nets. It met timing (+3.0 ps) at 59% utilization and
  was discarded before global routing.
- r13d: the SRAM pin buffer of the weight SRAM on a leaf parent 55 um away.
  Clock net repair then split that net with a BUFx24 and the weight SRAM
  arrived 128 ps after the mean at TT, hence the feed buffer and the removal
  of the separate ``repair_clock_nets`` step.

Not checked
-----------

- Global routing of the final script, detailed routing, extraction and
  the sign-off ``clocks`` and ``electrical`` checks. The slews above are
  estimates from placement and global-route parasitics, not extracted.
- The shift mode, apart from the scan enable slew.
- The A-tile SRAM write path, whose fix is in the RTL.
