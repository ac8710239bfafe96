r01: trial synthesis and the choice of LANES
============================================

Run: ``make synth`` at commit 0dcef52 (the whole RTL at ``LANES`` = 32), Yosys
with ``read_slang``, ASAP7 SS Liberty with RVT first and LVT second, flops
without a scan twin excluded, ABC with a delay-driven script at 700 ps.

Count by unit
-------------

From ``build/krh/reports/synth_units.txt`` (cells after mapping, before
flattening; SRAMs and clock gates count one each):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - correlator
     - 15,291
     - 1,150
     - 12,000
   * - network engine, 32 lanes (666 cells each) with two requantizers
     - 33,160
     - 2,990
     - 15,000
   * - correlation requantizer, output stage, FIFO, sigmoid, sequencer
     - 7,183
     - 939
     - 6,500
   * - front end: gather, queue, AXI4 reader, tile buffers
     - 10,049
     - 1,349
     - 4,000
   * - registers and weight store
     - 5,790
     - 1,340
     - 3,500
   * - pass-through, clock gates, resets
     - 1,165
     - 584
     - 1,700
   * - total
     - 72,635
     - 8,347
     - 42,700

Choice of ``LANES``
-------------------

The specification asks for the value of ``LANES`` (16, 32 or 48) that comes
nearest 50,000 cells at synthesis. None comes near. Only 32 lanes are built.
From the counts above, 16 lanes would remove 16 lanes of 666 cells and leave
about 62,000 cells, and 48 would add as many, about 83,000. These two figures
are estimates from the per-lane count, not syntheses.

``LANES`` stays at 32. It is the value nearest the planned size among those
that meet the specification's throughput of 28 cycles per match, which is a
locked goal: 16 lanes run the three layers in turn, about 48 cycles per
match. No logic was added or removed to reach a size. The planned size was
low mainly in the lanes (666 cells against about 470 planned, since each lane
keeps its operand, product and accumulator registers behind fine gates) and
in the requantizers (about 3,000 cells each).

The count stays within the sign-off size check, which allows 1.5 times the
100,000 cells of the limits.

What was not run
----------------

No synthesis at 16 or 48 lanes, because neither is implemented.
