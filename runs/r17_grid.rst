r17: why VSS drops further than VDD
===================================

The static IR drop of run r09 was 0.98% on VDD and 1.76% on VSS against the
specification's 2% per rail. The two rails are built by the same commands in
flow/pdn.tcl, so this record looks for the place where they differ. Nothing was
rebuilt for this record. The sources read are the sign-off IR report of run r09
(``build/signoff/krh/ir/VDD.log``, ``VSS.log`` and the node voltages beside
them), the power grid of run r09 (``build/krh/3_pdn.odb``) and the SRAM LEF
views, and made one trial of the grid on r09's floorplan.

The worst nodes
---------------

From the sign-off report::

    Net              : VDD
    Worstcase IR drop: 6.87e-03 V
    Percentage drop  : 0.98 %

    Net              : VSS
    Worstcase IR drop: 1.23e-02 V
    Percentage drop  : 1.76 %

The worst VDD node is the supply pin of the queue SRAM at (26.5, 36.7) um.
The worst VSS node is a clock buffer at (151.4, 50.76) um, on the upper rail
of the last row under the tile SRAM row, below the gap between B tile 0 and
B tile 1. The ten worst VSS nodes all lie on that rail. The next VSS hot spot
(10.28 mV) is on the upper rail of the last row under the weight SRAM, at
(101.0, 87.48) um.

What is the same on both rails
------------------------------

- Sources: 12 M9 straps for each net, 1.6 um wide at a 21.6 um pitch over
  the full core height. The VSS straps lie 2.0 um west of the VDD straps.
- Straps: M5, M6, M7 and M8 have the same width and pitch for both nets.
- Via stacks: the counts match within 1%.
- SRAM supply pins: every SRAM has both nets on M4, as full-width stripes
  that alternate every 0.384 um (109 VDD and 110 VSS stripes on the
  256x128, 61 and 61 on the 64x256, 28 and 28 on the 128x64). The same M5
  SRAM straps at 2.7 um cross both.

.. list-table::
   :header-rows: 1

   * - via (r09 grid)
     - VDD
     - VSS
   * - M4 to M5
     - 13,251
     - 13,328
   * - M5 to M6
     - 1,513
     - 1,517
   * - M6 to M7
     - 644
     - 644
   * - M7 to M8
     - 161
     - 161
   * - M8 to M9
     - 84
     - 84

Cause
-----

Macros are placed on a 2.16 um grid (eight rows) and carry a 1.08 um halo
(four rows). The rows start on a VSS rail, so the lower halo edge of every
macro falls on an even row boundary, which is a VSS rail. The rows below the
macro end there. The core M5 straps stop at the SRAM grid's halo, which
pdn.tcl also sets to 1.08 um. A via stack on a rail that lies exactly on
that edge would reach into the SRAM grid, so the generator leaves it out and
trims the VSS straps back to the VSS rail one row lower. The strap ends show
it under the tile row: the VDD straps end at y = 50.51 um, just above the
VDD rail at 50.49 um, while the VSS straps end at 50.24 um, below the VSS
rail at 50.76 um.

The last row under each SRAM therefore has a VSS rail that no stack reaches
within the SRAM's width. Its cells draw their ground current along the M1
and M2 rails to the next stack. Under the tile row the only stacks are the
five in the channels (x = 126.6, 169.8, 175.2, 218.4 and 223.8 um), against
26 on each of the rails below it over the same stretch, among them the VDD
rail at y = 50.49 um.

.. list-table::
   :header-rows: 1

   * - rail on a halo edge (r09 grid)
     - net
     - stacks within the macro and its halo
   * - under each tile SRAM (y = 50.76 um)
     - VSS
     - 0
   * - under the weight SRAM (y = 87.48 um)
     - VSS
     - 0
   * - under and over the queue SRAM (y = 24.84 and 48.60 um)
     - VSS
     - 0
   * - first rail over the tile row (y = 137.16 um, 0.24 um clear of the halo)
     - VSS
     - 3 or 4 per SRAM

The drop along the VSS rail at y = 50.76 um peaks halfway between the
stacks in the channels of B tile 0 and B tile 1 (r09 node voltages):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 118 to 124
     - 130 to 136
     - 142 to 148
     - 148 to 154
     - 160 to 166
     - 172 to 178
     - 190 to 196
   * - worst VSS drop (mV)
     - 2.25
     - 6.96
     - 11.40
     - 12.31
     - 8.60
     - 1.98
     - 4.54

On the same stretch the VDD rail at y = 50.49 um stays at or below 4.04 mV.
Leaving out the rails on the halo edges, the worst VSS drop in r09 is
6.29 mV (0.90%) at the queue SRAM, next to the 6.87 mV on VDD at the same
macro. So the two rails differ only because of the halo edges.

Trial of a smaller grid halo
----------------------------

flow/pdn.tcl was run on r09's floorplan with the SRAM grid's halo at 0.81 um
(three rows) and left everything else unchanged. The core straps then reach
the edge rails, and every one of them gets its stacks:

.. list-table::
   :header-rows: 1

   * - rail on a halo edge
     - stacks, halo 1.08 um (r09)
     - stacks, halo 0.81 um (r17 trial)
   * - under each tile SRAM
     - 0
     - 3 or 4 per SRAM
   * - under the weight SRAM
     - 0
     - 7
   * - under and over the queue SRAM
     - 0 and 0
     - 4 and 4

The strap ends move up by about half a row (VSS under the tile row from
50.24 to 50.78 um). ``check_power_grid`` reports both nets connected. The
placement halo stays at 1.08 um, so no row changes.

Not run
-------

The change is not in flow/pdn.tcl. It needs the whole flow and the sign-off
IR check to give a figure; the expectation was for the VSS drop to come down to about
the VDD figure (near 0.9 to 1.0%). The trial grid was not checked for DRC,
in particular the new M5 strap ends 0.81 um from the SRAM edges.
