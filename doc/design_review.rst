Quartzite-KRH design review
===========================

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan added cases
C1 to C6. Each row gives the failing case, its severity, the fix in the
design, and the bench run or flow run that covers it. Bench runs are named
by their plusargs (``test=...``) and flow runs by their record in runs/.

The status is that of the release commit, with the run that shows it. Run
r36 (release 1.2: one clean-checkout run of the release's flow and
sign-off) passed every bench run on the RTL and, from four start states,
on the synthesized and the final netlists.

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
     - passes (run r36), 28 cycles per match
   * - R2
     - A burst of matches holds the queue's single port, so the head's read
       slips and frames start late.
     - serious
     - Two fixed read slots per frame, ``match_in_ready`` low for a transfer
       that would meet them, from a flop set a cycle ahead.
     - ``test=bursts``
     - passes (run r36)
   * - R3
     - Tags hold only coordinates, so a new image pair hits the old pair's
       tiles at equal coordinates.
     - serious
     - Two register sets, a set bit in every match, copies taken at the
       queue head, and every tag cleared when a set is copied.
     - ``test=pair_switch``
     - passes (run r36)
   * - R4
     - Back-pressure as a match finishes lets a later result overwrite an
       earlier one.
     - serious
     - An output FIFO of six entries. A frame takes a match only while free
       entries outnumber matches in flight.
     - ``test=backpressure``
     - passes (run r36)
   * - R5
     - A stop leaves matches half computed, which then finish with new
       weights.
     - serious
     - Stopping drains the pipeline. STOPPED, the weight window and the bias
       copy act only when drained.
     - ``test=stop_restart``
     - passes (run r36)
   * - R6
     - Closed clock gates keep a synchronous reset away from their flops.
     - serious
     - Every gate-enable flop resets to open. The minimum reset lengths
       cover the deepest chain of enable flops (specification, *Clocks,
       resets and modes*).
     - ``test=core_reset``, ``test=idle`` followed by a reset,
       ``test=both_resets``
     - passes (run r36), and the four-state reset simulation of the final
       netlist passes (run r36)
   * - R7
     - An asynchronously asserted reset lets a port take a transfer that is
       then lost unseen.
     - serious
     - Both reset edges pass two-flop synchronizers, and ports close from the
       synchronized reset.
     - ``test=core_reset``, ``test=ctl_reset`` (transfers on the first and
       last edges of each reset)
     - passes (run r36)
   * - R8
     - A reset of one domain corrupts the command crossing: a phantom window
       write, or a read that never answers.
     - serious
     - One-cycle strobes with an idle cycle, edge detection that follows the
       strobe in reset, SLVERR for an access cut off by a core reset.
     - ``test=core_reset``, ``test=ctl_reset``
     - passes (run r36)
   * - R9
     - A control reset clears the addresses under a tile load in progress.
     - serious
     - The core copies the active set at the queue head and loads use the
       copy only.
     - ``test=ctl_reset``
     - passes (run r36)
   * - R10
     - The west of the core is overloaded while the east is nearly empty.
     - serious
     - Correlator and tile gather in a south band under the read pins,
       north band above the SRAM row.
     - region densities at placement (runs/)
     - closed with the floorplan kept: at placement of the new netlist the
       west part holds 51.4% and the south band 27.6% (run r22); 96% of the
       correlator lies in the south band and the tile channels, under the
       read pins, and a fence for the tile gather cost 4.3% of wirelength
       and 42 ps of setup (run r16)
   * - R11
     - The pass-through's clock load sits inside the idle power budget.
     - serious
     - Compact pass-through banks on short leaves, a head-level gate, power
       runs on the first placed netlist.
     - power runs at placement and on the final layout (runs/), the leaves
       after the tree
     - met: idle 10.5% of full rate on the final layout (run r36), 38 leaves
       with only pass-through flops (run r08). Quarter rate meets its own
       limit at 39.1% (run r36), above the aim of 37% (runs r28 to r31).
   * - R12
     - The two clock trees have no skew budget.
     - minor
     - Core tree first, control root padded to match within 20 ps.
     - the mean arrivals after the tree (runs/)
     - met: on the routed and extracted final database the control tree
       arrives 7.6 ps after the core tree at SS and 3.6 ps before it at FF
       (sign-off extraction, run r36). The ECO stage matches the two trees
       on extracted wires; before it existed the control tree was 39.0 ps
       late at SS (run r20)
   * - R13
     - The usable period was overstated.
     - minor
     - Stages sized for 700 ps of logic.
     - placed timing at SS (runs/)
     - met at placement, -0.85 ps (run r03). Routed and signed off, setup
       at SS is +3.4 ps, on a correlator partial-sum register (run r36),
       after the Vt trim's setup pass (run r35).
   * - R14
     - The sizing rule rested on a wrong premise and left out hold buffers.
     - minor
     - ``LANES`` set at trial synthesis, and hold buffers carried in the
       layout budget.
     - trial synthesis count (runs/)
     - done: 72,635 cells, ``LANES`` = 32 (run r01)
   * - C1
     - A rewritten set used again hits tiles of the old image pair, since
       the set at the head did not change.
     - serious
     - ``COMMIT`` per set invalidates its tags and copy before it answers.
     - ``test=pair_switch`` (pair P, rewrite, commit, pair Q)
     - passes (run r36)
   * - C2
     - The look-ahead loads tiles for the other set before its addresses are
       copied, and tags them with that set.
     - serious
     - The look-ahead stops at the first match of the other set until that
       set is copied at the head.
     - ``test=pair_switch`` (both sets queued)
     - passes (run r36)
   * - C3
     - Skew between the two clock ports is unbounded and neither level's
       sign-off sees it.
     - serious
     - A 20 ps bound in the integration notes, added to the uncertainty
       between the clocks in the constraints.
     - the constraints (``flow/krh.sdc``) and ``signoff --early``
     - open: the constraints add 20 ps, and sign-off's constraint checks pass
       (run r36). The bound at the ports is the chip's to check. Sign-off
       takes the edges aligned at the inputs of the two clock ports' BUFx4,
       which puts ``clk`` 40.4 ps (SS) after ``ctl_clk`` at the pins.
       Aligned at the pins, ``scan_in[23]`` would miss hold by 14.0 ps at
       SS, computed from the port timing and not timed (run r36).
   * - C4
     - A control reset leaves queued matches whose set the host may not
       rewrite.
     - serious
     - Sets may be rewritten while stopped with ``ENABLE`` low. A rising
       ``ENABLE`` invalidates copies and tags.
     - ``test=ctl_reset``
     - passes (run r36)
   * - C5
     - A window access is accepted as stopped and acts after the head has
       started.
     - serious
     - The core accepts or refuses each access when its strobe arrives and
       stays stopped until it ends.
     - ``test=stop_restart`` (access racing a restart)
     - passes (run r36)
   * - C6
     - A match that arrives as the head-level gate closes is accepted and
       lost.
     - serious
     - The input register is behind a clock gate that is open in every cycle
       in which ``match_in_ready`` is high, since its enable is registered
       together with ready; the queue write follows in the next cycle.
     - ``test=idle`` (a match offered at each of 40 cycles after the
       previous result leaves, across the gate's closing)
     - passes (run r36)

Changes to the plan since the review
------------------------------------

Three changes to the reviewed plan came from writing the RTL. They have not
had a review of their own by reviewers outside the work. Each is covered by
the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 38 22 12

   * - change
     - reason
     - covered by
     - status
   * - Layer 2 runs two frames after layer 1 and layer 3 one frame later,
       not one frame each.
     - Layer 2 reads weight words 0 to 15 at the start of the word sequence
       and needs all 16 layer-1 results, which the requantizer gives only
       after word 24.
     - ``test=full_rate`` (bit-exact at 28.00 cycles per match)
     - passes (run r36)
   * - The output FIFO holds six entries, not four.
     - A result enters the FIFO 134 cycles after its take, so five matches
       are in flight at full rate, and the rule of finding R4 would never let
       a frame start with four entries.
     - ``test=backpressure``, ``test=full_rate``
     - passes (run r36)
   * - Tags hold no register set.
     - Every tag is cleared when a set is copied, and only the active set's
       tiles are loaded, so a valid tag always belongs to the active set.
     - ``test=pair_switch``
     - passes (run r36)
