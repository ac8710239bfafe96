Quartzite-KRH design review
===========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added cases
C1 to C6. Each row gives the failing case, its severity, the fix in the
design, and the bench run or flow run that covers it. Bench runs are named
by their plusargs (``test=...``) and flow runs by their record in runs/.
The status column says whether that run exists and passes at the commit
that carries this table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Group A holds 16 layer-1 sums while one requantizer drains them, so
       the frame grows to 41 cycles.
     - serious
     - A 16 x 24-bit capture register per group, loaded on the layer's last
       cycle, and the frame slot table of the specification.
     - ``test=full_rate`` (bit-exact results and ``FIGURE cycles_per_match``)
     - @R1@
   * - R2
     - A burst of matches holds the queue's single port, so the head's read
       slips and frames start late.
     - serious
     - Two fixed read slots per frame, ``match_in_ready`` low for a transfer
       that would meet them, from a flop set a cycle ahead.
     - ``test=bursts``
     - @R2@
   * - R3
     - Tags hold only coordinates, so a new image pair hits the old pair's
       tiles at equal coordinates.
     - serious
     - Two register sets, a set bit in every match and tag, copies taken at
       the queue head, invalidation on a set change.
     - ``test=pair_switch``
     - @R3@
   * - R4
     - Back-pressure as a match finishes lets a later result overwrite an
       earlier one.
     - serious
     - An output FIFO (six entries, see the specification); a frame takes a match only while free
       entries outnumber matches in flight.
     - ``test=backpressure``
     - @R4@
   * - R5
     - A stop leaves matches half computed, which then finish with new
       weights.
     - serious
     - Stopping drains the pipeline; STOPPED, the weight window and the bias
       copy act only when drained.
     - ``test=stop_restart``
     - @R5@
   * - R6
     - Closed clock gates keep a synchronous reset away from their flops.
     - serious
     - Every gate-enable flop resets to open; the minimum reset length covers
       synchronizer, enable flop and one gated edge.
     - ``test=core_reset``, ``test=idle`` followed by a reset,
       ``test=both_resets``
     - @R6@
   * - R7
     - An asynchronously asserted reset lets a port take a transfer that is
       then lost unseen.
     - serious
     - Both reset edges through two-flop synchronizers; ports close from the
       synchronized reset.
     - ``test=core_reset``, ``test=ctl_reset`` (transfers on the first and
       last edges of each reset)
     - @R7@
   * - R8
     - A reset of one domain corrupts the command crossing: a phantom window
       write, or a read that never answers.
     - serious
     - One-cycle strobes with an idle cycle, edge detection that follows the
       strobe in reset, SLVERR for an access cut off by a core reset.
     - ``test=core_reset``, ``test=ctl_reset``
     - @R8@
   * - R9
     - A control reset clears the addresses under a tile load in progress.
     - serious
     - The core copies the active set at the queue head and loads use the
       copy only.
     - ``test=ctl_reset``
     - @R9@
   * - R10
     - The west of the core is overloaded while the east is nearly empty.
     - serious
     - Correlator and tile gather in a south band under the read pins,
       north band above the SRAM row.
     - region densities at placement (runs/)
     - @R10@
   * - R11
     - The pass-through's clock load sits inside the idle power budget.
     - serious
     - Compact pass-through banks on short leaves, a head-level gate, power
       runs on the first placed netlist.
     - power runs at placement (runs/)
     - @R11@
   * - R12
     - The two clock trees have no skew budget.
     - minor
     - Core tree first, control root padded to match within 20 ps.
     - clock tree run (not yet built)
     - @R12@
   * - R13
     - The usable period was overstated.
     - minor
     - Stages sized for 700 ps of logic.
     - placed timing at SS (runs/)
     - @R13@
   * - R14
     - The sizing rule rested on a wrong premise and left out hold buffers.
     - minor
     - ``LANES`` set at trial synthesis; hold buffers carried in the layout
       budget.
     - trial synthesis count (runs/)
     - @R14@
   * - C1
     - A rewritten set used again hits tiles of the old image pair, since
       the set at the head did not change.
     - serious
     - ``COMMIT`` per set invalidates its tags and copy before it answers.
     - ``test=pair_switch`` (pair P, rewrite, commit, pair Q)
     - @C1@
   * - C2
     - The look-ahead loads tiles for the other set before its addresses are
       copied, and tags them with that set.
     - serious
     - The look-ahead stops at the first match of the other set until that
       set is copied at the head.
     - ``test=pair_switch`` (both sets queued)
     - @C2@
   * - C3
     - Skew between the two clock ports is unbounded and neither level's
       sign-off sees it.
     - serious
     - A 20 ps bound in the integration notes, added to the uncertainty
       between the clocks in the constraints.
     - the constraints (``flow/krh.sdc``) and ``signoff --early``
     - @C3@
   * - C4
     - A control reset leaves queued matches whose set the host may not
       rewrite.
     - serious
     - Sets may be rewritten while stopped with ``ENABLE`` low; a rising
       ``ENABLE`` invalidates copies and tags.
     - ``test=ctl_reset``
     - @C4@
   * - C5
     - A window access is accepted as stopped and acts after the head has
       started.
     - serious
     - The core accepts or refuses each access when its strobe arrives and
       stays stopped until it ends.
     - ``test=stop_restart`` (access racing a restart)
     - @C5@
   * - C6
     - A match that arrives as the head-level gate closes is accepted and
       lost.
     - serious
     - The input register and the queue write are on the free-running clock.
     - ``test=idle``, ``test=quarter_rate`` (matches after idle stretches)
     - @C6@
