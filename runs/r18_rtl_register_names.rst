r18: register names for the RTL comparison
==========================================

Run: ``make synth`` and ``make floorplan`` at 4 threads on the frozen RTL of
commit 3426b4c with the new flow/synth.tcl, then
``signoff run signoff/krh.toml --only rtl -j 3`` on that netlist (the
floorplan database stood in for the final one, so no scan flops were in it).

Cause
-----

In run r09 the ``rtl`` check paired 160 of 8,480 registers wrongly. The
coarse pass of ``synth`` ran ``memory_share``, which merged the correlator's
descriptor, window and product arrays into wide memory words, and
``memory_map`` named the flops by word, so ``descriptor[1][k]`` held another
element than the RTL register of that name. ``fsm_recode`` re-encoded
``u_regs.state`` and ``u_core.u_sequencer.mode``.

Change
------

flow/synth.tcl now runs ``proc``, ``memory_collect`` and ``memory_map`` right
after the RTL is read, so every array element becomes a flop with its own
name before the coarse pass, and ``synth`` runs with ``-nofsm``, so state
registers keep the RTL's encoding.

Result
------

::

    FAIL  rtl          7 of 8 items passed, 598 s
            fail pending/registers: nothing fails under the pending row krh:rtl:registers: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 631 of 26949 compare points rest on 20000 random cycles

Every register now pairs, and the only failing item was the pending row,
which is removed. The netlist has 70,658 cells against 70,276 (+0.5%). The
631 compare points that rest on random cycles are correlator products, whose
multipliers the proof did not finish. The comparison on the final netlist is
part of the next whole run.
