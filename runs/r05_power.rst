r05: power runs on the placed netlist
=====================================

Run: ``make power`` on the placed database of run r03 (commit 0980f36 for
the layout; flow/power.mk of commit a585ff4). The bench's three power
runs ran on the placed netlist in Verilator with the kit's cell models (a
run-time copy whose flop updates without a race), and OpenROAD read the
activity over a 4,000 ns window in the middle of each run, at the typical
corner with placement parasitics. Every pin was annotated from the
simulation. The clock tree is not built, so each clock net is one Steiner
tree with no buffers, and the two root nets from the ports are added at
C x V\ :sup:`2` / period.

From ``build/krh/reports/power_runs.txt``::

    run            window ns       total mW standard-cell mW   macro mW    ratio
    full_rate      5056-9056         42.600           18.608     23.992   100.0%
    quarter_rate   7650-11650        31.934            7.946     23.988    42.7%
    idle           6459-10458        25.593            1.607     23.986     8.6%

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - idle standard-cell power over full rate
     - at most 15%
     - 8.6%, met
   * - quarter rate over full rate
     - at most 40%
     - 42.7%, missed
   * - the head's own flops behind clock gates
     - at least 90%
     - 98.6% (7,714 of 7,824), met; 91.7% with the pass-through and the
       synchronizers counted

The SRAM Liberty views are typical only and give nearly constant power, so
the ratios use standard-cell power alone. Macro power is an estimate.

Cause of the quarter-rate miss
------------------------------

A match stays in flight for five frames (134 cycles), so at one match every
four frames the pipeline never empties. The core's gates pass 22.3% of clock
edges at quarter rate against 68% at full rate, about 25 cycles of work per
match against 19. The sequencer's run gate, which clocks 148 control flops,
passes 50.5% of edges at both rates. A fixed floor of 1.6 mW (the idle run)
is paid in every run: half of it is the pass-through's 580 flop clock pins,
and a third the two clock root nets.

The next step is to gate the sequencer's slot decode and each pipeline stage
by the frames that carry a match, so that work scales with matches. Both
ratios will rise once the clock tree adds its buffers to every run.
