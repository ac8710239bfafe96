r14: timing ECO on the routed database of run r09
=================================================

The ECO stage (flow/eco.tcl, flow/eco.mk) reads r09's ``5_route.odb``,
extracts parasitics from the routed wires, repairs setup and hold, places
the new cells with every other cell locked, routes the changed nets and
reports the slack on a second extraction. It ran eight times on a copy
of r09's build folder with ``NUM_THREADS`` = 4, between 07:16 and 10:00.
The repair and placement work. Detailed routing does not yet: the last run
routed clean and then crashed while the router wrote its results back, so
no ``5_eco.odb`` exists, and the final stage and the sign-off slack check
were not run on an ECO result.

Calibration
-----------

r09's ``5_route.odb`` was extracted with the platform's rules and via
resistances and timed in OpenROAD with the slow, typical and fast
corners loaded together. Sign-off's figures are those of the whole r09 run
(``build/signoff/krh/report.json``). All figures are in ps, ``func`` mode.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, sign-off
     - setup, OpenROAD
     - hold, sign-off
     - hold, OpenROAD
   * - SS
     - -23.51
     - -23.51
     - -10.98
     - -8.62
   * - TT
     - +151.67
     - +150.86
     - -6.45
     - -6.19
   * - FF
     - +225.10
     - +224.36
     - -3.64
     - -4.69

Register-to-register paths agree within 0.1 ps (for example
``load_y_bits[1]_reg/SI`` +9.24 against +9.2 at SS, ``wd_in[9]`` -0.93
against -0.9 at FF). The gap is on port paths only, up to 2.4 ps either
way, because the port delays count from the mean clock arrival and sign-off
picks that reference register in one session per corner. Two things widen
it:

- Constraints read before the parasitics pick the reference register on
  unloaded wires. The ``scan_in[23]`` path then read -1.1 ps at SS against
  sign-off's -11.0. The stage therefore reads the SDC after the SPEF.
- With ``scan_en`` held high (shift mode), OpenSTA passes no clock edge
  through the clock gates, so it times almost no register. Shift hold is
  judged with the functional constraints, ``scan_en`` released and the
  scan ports also timed against ``ctl_clk``. That gives -6.70 ps at FF
  against sign-off's -6.21 in shift.

The hold margin is 5 ps: the 2.4 ps gap plus room for the new buffers'
wires. At FF, 43 endpoints lie below 5 ps and 255 below 10 ps.

Repair
------

Every run gave the same repair (``build/krh/reports/5_eco.txt``)::

    routed, func                     slow  setup  WNS   -23.51  TNS   -113.50  failing endpoints 12
    routed, func                     slow  hold   WNS    -8.62  TNS     -8.62  failing endpoints 1
    routed, func                     fast  hold   WNS    -4.69  TNS     -9.43  failing endpoints 4
    setup repaired, func and shift   fast  hold   WNS    -6.70  TNS    -16.12  failing endpoints 5
    hold repaired, func and shift    slow  setup  WNS     5.10  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    slow  hold   WNS     9.24  TNS      0.00  failing endpoints 0
    hold repaired, func and shift    fast  hold   WNS     5.07  TNS      0.00  failing endpoints 0
    ECO cells: 49 new, 15 resized or moved; nets: 181 touched

Setup repair resized 15 cells (12 to LVT) and swapped pins on 22. Buffering
moves are left out, because they build trees from global routes that the
routed database holds only as guides (``RSZ-0074``). Hold repair inserted
49 buffers. Detailed placement moved 64 cells by at most 5.1 um. These
after-repair figures are estimates: the new nets have no wires yet.

Routing
-------

The router visits the whole die however few nets are open.

.. list-table::
   :header-rows: 1

   * - run
     - how the untouched nets were kept
     - result
     - peak memory
   * - 2
     - guides on every net
     - track assignment of every net, a full route again; stopped at 18 GB
     - 18 GB
   * - 3, 4
     - guides cleared on routed nets
     - 20% of the first iteration in 7 minutes; stopped at 31 GB
     - 31 GB
   * - 5, 7
     - routed nets made special, their shapes copied as special wires
     - first iteration in 2.5 minutes (141 violations), then 5 shorts on
       M2 against held wires that no iteration cleared
     - 16 GB
   * - 6
     - as 5, with nets within 2 um of an ECO cell routed again
     - 1,750 violations at 30% of the first iteration; stopped
     - 22 GB
   * - 7, second round
     - the shorted nets released and routed again
     - ``DRT-0300`` (preferred access point not found)
     -
   * - 8
     - as 5, with nets having M1 or M2 metal within 0.3 um of an ECO cell
       routed again
     - 1,127 violations after the first iteration, 0 after the sixth; then
       ``Signal 11`` in ``drt::io::Writer::updateDbAccessPoints``
     - 22 GB

Runs 3, 4 and 6 were stopped because the machine ran short of memory.
The router deletes the regular wires of special nets, so the stage detaches
each held wire while it runs and attaches it again afterwards. A test on
20 nets of r09's database showed all 81,888 wired nets intact after that.

Checks
------

- The router report parser counted 1 violation on r09's iteration-5 report
  and 0 on its final report, and failed on a missing report.
- Without detaching the held wires, the test lost the wires of all 81,868
  held nets, which the stage's wire-length comparison would have failed.

Not run and open
----------------

- No routed ECO database, so no re-extraction after routing, no final stage
  and no ``signoff run --only slack`` on an ECO result. TT is not in the
  stage, which loads the slow and fast corners only.
- The crash in the router's write-back of access points is not understood.
  It may come from the instances whose pins lie on special nets during the
  run.
- Antenna checking after the ECO route was never reached.
