r04: bench and mutants
======================

Run: ``signoff run signoff/krh.toml --only lock,design,bench,mutants``
at commit 00c033b with the bench of d2da96f (first mutant run), then with
the bench of 6997b8e (second run).

Bench
-----

All twelve runs passed on the RTL, 16 of 16 items, with 19.8 s of
simulation CPU for all runs together. ``test=full_rate`` printed
``FIGURE cycles_per_match 28`` over 91 results on one tile pair.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - first run
     - second run
     - bar
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - control logic
     - 12 of 20
     - 14 of 20
     - 14

Two survivors of the first run got better tests. With ``abort`` stuck at 0
in the gather's request, one more burst could be requested after ``ENABLE``
fell; ``test=stop_restart`` now fails any burst requested later than the
cycle after the write that clears ``ENABLE``, over 24 trials at different
points of a tile load. With the queue's refill read starting a cycle early,
``match_in_ready`` fell three cycles after its last low cycle instead of four;
``test=backpressure`` now checks the two refill reads of a stopped head.

Ten survivors change nothing that the bench can see at the ports. The tool
did not try them for differences, since the design is too large, so this
reasoning rests on reading the RTL:

- the reset value of ``cmd_rdata`` and of the correlator's ``b_rd_slot``:
  both are reloaded before any use;
- ``tile_count`` bit 30 stuck at 0: a long counter;
- ``window_refuse`` stuck at 0: a refused access still answers SLVERR with
  zero data, through the missing done flag;
- the layer-1 requantizer's ``multiply_relu`` stuck at 1: that input is tied
  to 1;
- three comparisons of the sequencer's unrolled frame-slot decode whose
  result the frame schedule already fixes;
- the A tile buffer read every cycle, and the gather's load gate held open:
  both change only power.

The last two are power-saving enables. The specification's power runs would
see them, the bench does not.
