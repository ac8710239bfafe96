r26: release 1.1 clean-checkout run, stopped in the ECO stage
=============================================================

Run: a fresh clone of commit c978b69 in a folder beside the locked limits
(so that sign-off's ``lock`` is judged), with a plain ``build/`` folder, an
empty HOME and a plain PATH, then ``make signoff NUM_THREADS=8`` from 12:22
UTC. It was ended at 14:43 UTC in the ECO stage's repair step (detailed
routing at 70%), since it could not finish, with ``--release`` and the
documents after it, within the session's landing limit. It decided nothing
about release 1.1; it is recorded for what it showed up to that point.

Stages ended (UTC, database write times): synthesis 12:24, floorplan,
power grid and scan swap 12:25, global placement and stitching 12:32,
placement 12:33, clock trees 12:47, global routing 13:06, detailed routing
14:02.

Against run r24 (same stages, same thread count):

- ``1_synth.v``, ``4_stitched.odb`` and ``5_cts.odb`` are byte for byte the
  same as r24's.
- ``5_grt.odb`` and ``5_route.odb`` differ from r24's as files. The global
  routing stage's timing report is byte for byte the same, and detailed
  routing ended with the same totals (``Total wire length = 501483 um``,
  ``Total number of vias = 798006``, 0 antenna violations). What differs in
  the two databases was not examined.
- The new wire-length line of the ECO report and the views' comparison in
  a full run were not reached.

Release 1.1's clean-checkout run is therefore still to be done (README,
*Open*; signoff/pending row ``release_run``).
