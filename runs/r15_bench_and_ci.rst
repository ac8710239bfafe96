r15: bench build, power-only mutants and CI time
================================================

Run: commit 3426b4c in a working copy with ``NUM_THREADS`` = 3. Before the
change, ``make ci-function``, ``ci-flow``, ``ci-early`` and ``ci-floorplan``
were run one after another and timed. After it, ``.ci/run`` was run with the
flow's build folder removed, so every stage was built again. That copy was
not a fresh clone with an empty HOME, as in runs r07 and r10.

Bench build
-----------

The three bench builds inside ``signoff run --only ...,bench,mutants,coverage``
(bench, mutants and coverage) took 23.5 of the 33 minutes of the function
checks. Each compiled for 7.6 minutes on a single file, and signoff ran the
builds one after another. Verilator inlines every task that a process calls,
and the main process called all twelve tests, so the bench became one
coroutine of 97,301 lines (``Vbench_krh_tb__0.cpp``, 7.1 MB).

The main process now starts the test in a process of its own, one
``initial`` block per test. The largest function has 19,803 lines. One build
took 108 s on one job, against 454 s before at ``-j 3`` (one file held the
build), and the three builds of the CI run ended 3 minutes 21 seconds after
the start.

The checks of the bench are unchanged. Nine of the twelve runs print the same
lines as in run r09. In ``core_reset``, ``both_resets`` and ``random`` the
test and the random ``noc_in`` process draw from one generator in the same
time steps, in a different order than before, so the random stimuli differ.
All twelve runs pass, and ``test=full_rate`` still prints
``FIGURE cycles_per_match 28.00``. A run with ``+test=bogus`` fails with
``BENCH FAIL: unknown test bogus``.

On the final netlist of run r09 the new bench was built with the command line
of that run's gatesim and repeated its 48 runs (twelve tests, three random
starts and all ones) from their ``.cmd`` files. All 48 end in
``BENCH PASS``, in 143 s on three jobs, after a build of 62 s.

Power-only mutants
------------------

No bench check was added for the two survivors that change only power, the
image-A tile buffer read in every cycle (mutant 104) and the gather's load
gate held open (mutant 106), because no bench can see them:

- Neither changes any port in any cycle. The image-A SRAM output is loaded
  into the descriptor register only in the cycle after a real read or during
  a reset, and every take reloads it before a product uses it. An extra
  open cycle of the load gate clocks the load sequencer only while it is
  idle with no start, because ``head_fresh`` implies that ``head_valid``
  and ``enable`` were high a cycle earlier, which opens the gate in the
  original anyway.
- The mutant runs simulate one flattened Yosys netlist of ``krh``
  (``mutants/mutated.v``), with the SRAMs and clock gates dissolved into
  plain logic. No SRAM enable or gated clock is left that a monitor could
  count, and the bench may not reach inside the design.

No check was added, so the gate-level bench is unchanged by this item. Note
that signoff passes the same defines (``FUNCTIONAL`` and ``UNIT_DELAY``) to the
bench on RTL and on netlists, so a define cannot switch a check off at gate
level.

.. list-table::
   :header-rows: 1

   * - draw
     - before (old bench)
     - after (new bench)
     - bar
   * - all modules
     - 26 of 30
     - 26 of 30
     - 26
   * - control logic
     - 14 of 20
     - 14 of 20
     - 14

Every mutant has the same verdict and is caught by the same run as before.
signoff notes ``survivors were not tried for differences that no output
uses: the design is too large``, so the ten survivors rest on reading the
RTL:

- 7 and 11: the reset values of ``cmd_rdata`` and of the correlator's
  ``b_rd_slot``, both reloaded before any use;
- 27: ``tile_count`` bit 30 stuck at 0, reached only after 2^30 tile loads;
- 29: ``window_refuse`` stuck at 0, where a refused window access still
  answers SLVERR with zero data, because ``cmd_done`` stays low;
- 94: the layer-1 requantizer's ``multiply_relu`` stuck at 1, an input tied
  to 1;
- 98, 108 and 109: comparisons in the sequencer's frame-slot decode whose
  result the frame schedule already fixes;
- 104 and 106: the two power-only survivors above.

CI time
-------

``make ci`` now runs two lanes side by side. The function checks take three
quarters of ``NUM_THREADS``. The layout parts take the rest, at least one
thread, and run one after another. Global placement keeps about 1.2 cores
busy at 3 threads and took 598 s there against 660 s at one thread. Every
part still runs, now also when another part fails.

.. list-table::
   :header-rows: 1

   * - part
     - before, one after another, 3 threads
     - after, side by side
   * - ``signoff --only lock,design,bench,mutants,coverage``
     - 1,976 s at ``-j 3`` (bench 1,431 s, coverage 1,439 s, mutants
       1,975 s from the start)
     - 1,037 s at ``-j 2`` (bench 247 s, coverage 244 s, mutants 1,036 s)
   * - synthesis
     - 148 s
     - 152 s
   * - floorplan, power grid, scan swap
     - 77 s
     - 77 s
   * - global placement
     - 598 s at 3 threads
     - 660 s at 1 thread
   * - stitching and the flow checks in ``func`` and ``shift``
     - 32 s
     - 32 s
   * - ``signoff run --early``
     - 135 s at ``-j 3``
     - 195 s at ``-j 1``
   * - floorplan and scan check
     - 5 s
     - 4 s
   * - whole CI
     - 2,971 s (49 minutes 31 seconds)
     - 1,088 s (18 minutes 8 seconds), ``ci: every part passed``

The function checks before and after::

  PASS  bench        16 of 16 items passed, 1431 s
  PASS  coverage     3 of 3 items passed, 1439 s
  PASS  mutants      2 of 2 items passed, 1974 s

  PASS  coverage     3 of 3 items passed, 244 s
  PASS  bench        16 of 16 items passed, 247 s
  PASS  mutants      2 of 2 items passed, 1036 s

The CI used 292% of one CPU on average. The layout lane is now the longer
one, and most of it is global placement. More threads shorten the function
lane but hardly the layout lane.

Not checked
-----------

- signoff's gatesim check was not run with the new bench. Only its runs on
  the final netlist were repeated by hand, not those on the synthesized
  netlist.
- CI was not timed on a fresh clone with an empty HOME, nor at 4 or 8
  threads.
- The two power-only mutants remain survivors.
