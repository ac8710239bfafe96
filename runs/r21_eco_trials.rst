r21: trials of the ECO stage on the routed database of run r20
==============================================================

Run: ``make eco NUM_THREADS=8`` in a work area whose ``build/`` held the
routed database of run r19 (the database that run r20 signed off). Each
trial read ``5_route.odb``, extracted it with the platform's RCX rules and
repaired it (``flow/eco.tcl``). No trial finished its detailed route: the
earlier ones were stopped once their result was clear, and the machine of
the last was replaced while it was routing, which also lost the trials'
logs. The figures below are the lines of ``build/krh/reports/5_eco.txt`` and
of the router's log as they were read during the trials; no log file of
these trials is kept.

Trials
------

.. list-table::
   :header-rows: 1

   * - commit
     - stage as tried
     - control tree, core minus control (SS / FF)
     - repair, predicted on extracted wires
     - detailed route
   * - 4486278
     - root pads removed while the control tree is more than 10 ps late at SS; only touched nets lose their wires
     - -39.0 / -6.0 before; two pads removed: +14.3 / +21.5
     - setup +5.56 ps at SS; hold +6.93 ps at SS, +5.00 ps at FF; 252 hold buffers, 2 slew buffers, 2 resized cells
     - the router routed every net again from its guides over the kept wires, and stood at about two million violations at 80% of its first iteration; stopped
   * - 5d57099 (with 244ea4d)
     - pads removed only while the control tree is more than 20 ps late at SS, then the pad next to the port sized; every signal wire destroyed, guides kept, the routing stage's settings
     - -39.0 / -6.0 before; one pad removed, port pad BUFx2: -10.2 / +9.2
     - setup +5.84 ps at SS; hold +6.93 ps at SS, +5.00 ps at FF; 256 new cells, 2 resized; 82,609 nets unwired
     - 2,604 violations in the second iteration, falling as in the routing stage, when the machine was replaced

What it decided
---------------

- A pad of the control tree's root moves the gap of the mean arrivals by
  about 20 ps at SS and 11 ps at FF. A threshold of 10 ps removed two pads
  and turned the FF gap past the 20 ps bound (review case R12), so the stage
  removes pads only while the control tree is more than 20 ps late at SS and
  then gives the pad next to the port the size whose larger gap of SS and FF
  is smallest
  (commit 244ea4d).
- With the untouched nets' wires kept, the router does not route only the
  touched nets, so the stage destroys every signal wire and routes from the
  guides, as the routing stage does (commit 5d57099). Its time is that of a
  full detailed route, about an hour at 8 threads.
- Before the first complete run, the stage's own steps after the route were
  read again: it counted router violations only at the start of a line,
  where the router's own reader of that report allows leading spaces, and it failed on any antenna
  violation, where the routing stage repairs them. Commit a2f1299 counts the
  violations at any indent, repairs antennas as the routing stage does, and
  leaves router and antenna results to sign-off's checks on the final
  database.

The first complete run of the ECO stage is the clean-checkout run r22.
