r16: units in the placement and the south band
==============================================

Review finding R10 asked for the correlator and the tile gather in the south
band under the tile SRAMs' read pins. At placement the south band holds
27.6% and the west part 51.2% (runs r03 and r09), and the correlator's clock
leaf buffers stand up to 47 um from its flops. This record shows where each
unit of run r09 was placed, and why the floorplan stays as it is.

Picture and figures
-------------------

flow/units_picture.py reads a placed database, colours every cell by its
unit, draws the SRAMs with their signal pins (read data in magenta), and
prints the density of each region, the extent of each unit and the nets
between parts. It ran on the placed database of run r09 (commit ea4d098)::

    openroad -python -exit -no_init -threads 3 flow/units_picture.py \
      build/krh/5_place.odb doc/images/krh_units_place.png

.. image:: ../doc/images/krh_units_place.png
   :width: 800
   :alt: r09 placement by unit

Only 8,498 of the 70,706 cells keep a hierarchical name after flattening
(flops, clock gates and a few others). Every other cell is given the part
that most of its neighbours have, spreading out from the named cells one
logic level at a time, over nets of at most 32 pins without the clock and
scan pins. The unit totals come out close to the synthesis counts (the
correlator has 16,418 cells at placement against 15,291 at synthesis,
before buffering).

The region densities equal those of ``build/krh/reports/regions.txt``.
The unit columns give cell area in um2:

.. list-table::
   :header-rows: 1

   * - region (r09)
     - density
     - correlator
     - network engine
     - front end
     - registers
     - pass-through
     - other
   * - north band
     - 6.7%
     - 0.4
     - 0
     - 0.3
     - 0
     - 145.7
     - 2.2
   * - south band
     - 27.6%
     - 1,210.1
     - 27.0
     - 249.3
     - 0
     - 142.3
     - 265.7
   * - west part
     - 51.2%
     - 94.2
     - 3,992.8
     - 963.7
     - 331.8
     - 2.5
     - 1,203.6
   * - channel of B tile 0
     - 33.1%
     - 239.0
     - 0
     - 4.7
     - 0
     - 7.0
     - 4.2
   * - channel of B tile 1
     - 41.7%
     - 301.5
     - 0
     - 18.6
     - 0
     - 5.5
     - 0.9
   * - channel of the A tile
     - 48.3%
     - 292.5
     - 0
     - 81.1
     - 0
     - 5.5
     - 1.7
   * - core
     - 39.3%
     - 2,137.8
     - 4,019.8
     - 1,317.7
     - 331.8
     - 308.5
     - 1,478.2

Where the correlator sits
-------------------------

The correlator is already where the specification (Floorplan) puts it. Of
its 2,138 um2, 1,210 um2 lie in the south band and 833 um2 in the three
channels, which is 96%. Only 94 um2 lie in the west part. The middle 80% of
its cell area spans x = 123 to 223 um and y = 36 to 100 um.

Every one of the 768 read-data pins of the tile SRAMs drives a correlator
cell, apart from 16 that load the tile buffers' own logic:

.. list-table::
   :header-rows: 1

   * - SRAM (r09)
     - read pins x (um)
     - read pins y (um)
     - centroid of their loads (um)
   * - B tile 0, low half
     - 120.3
     - 51.9 to 88.5
     - 124.0, 70.1
   * - B tile 0, high half
     - 132.3
     - 51.9 to 88.5
     - 130.9, 70.0
   * - B tile 1, low half
     - 167.9
     - 51.9 to 88.5
     - 143.5, 69.9
   * - B tile 1, high half
     - 179.9
     - 51.9 to 88.5
     - 177.3, 69.4
   * - A tile, low half
     - 215.5
     - 51.9 to 88.5
     - 150.9, 64.9
   * - A tile, high half
     - 227.6
     - 51.9 to 88.5
     - 216.8, 62.5

The read pins of the three tiles are spread over 107 um of the row, and the
first stage of the correlator follows them. Channels 0 to 15 (gate groups 0
and 1) sit between x = 102 and 182 um, where the low halves' read data meet
once the B tile is selected, and channels 16 to 31 (groups 2 and 3) between
x = 170 and 241 um. Groups 1 and 3 fill the tile channels, groups 0 and 2
the top of the south band. Each gate group holds the descriptor, window and
product registers of its channels, and these span 60 to 75 um in x. A leaf
buffer of a group's gated tree can therefore end up 47 um from some of its
flops. The spread comes from the read pins, not from correlator logic
outside the band.

The south band is large for what it holds. Its rows cover 6,944 um2 and
hold 1,914 um2 of cells, mostly the correlator, the AXI reader, the
correlation requantizer and the pass-through's south stage. Even with every
cell of the correlator in the band it would hold 41%. Its low density shows
spare rows, not logic that was sent elsewhere. Every region is inside its
budget in the specification (south band 60%, west part 65%).

Where the tile gather sits, and why
-----------------------------------

The tile gather (452 um2) sits in the west part, south of the registers,
with its middle 80% at x = 49 to 94 um and y = 24 to 37 um. It never
touches the read data. Most of its nets go to the units west of it:

.. list-table::
   :header-rows: 1

   * - tile gather to (r09)
     - nets
     - centroid of that part (um)
   * - registers (base addresses and geometry of both sets)
     - 209
     - 52.1, 60.4
   * - AXI reader
     - 178
     - 143.7, 36.8
   * - match queue
     - 112
     - 36.7, 27.3
   * - output stage
     - 78
     - 22.2, 20.4
   * - correlator
     - 13
     - 171.5, 59.9

So 399 of its nets pull it west and 178 pull it east, and its centroid
(71.9, 30.6) lies between the two groups, near the west end of the south
band. The AXI reader, which writes the tiles (632 nets to the write-data
pins) and holds the AXI ports, already sits in the south band and on the
east edge.

Trial of a placement guide
--------------------------

OpenROAD offers no soft placement guide. A region (an OpenDB region with a
group of instances) is a fence in both placers: global placement keeps the
group inside it, and detailed placement keeps every other cell out (tried with
the suggested and the inclusive region types). A first test on r09's scan
database put the correlator's 1,167 named flops in a region of x = 103.6 to
200 um and y = 2.2 to 50.7 um. Global placement (without timing, stopped at
30% overflow) left 1,581 other cells inside, and detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 128 instances:
    [INFO DPL-0035]  u_noc.noc_out\[61\]_reg
    ...
    [ERROR DPL-0033] detailed placement checks failed.

The pass-through's south flops could not leave the region, because their
pins are on the south edge under it. Global placement also counts 585 um2 of
fixed cells inside any region, whatever its size, so a region must be far
larger than its group. A first region of 1,096 um2 for the tile gather was
refused for that reason::

    [INFO GPL-0017] Fixed instances area:          585.241 um^2
    [INFO GPL-0018] Movable instances area:        519.688 um^2
    [ERROR GPL-0301] Utilization 101.708 % exceeds 100%.

A second test fenced the tile gather into the empty lower part of the south band,
with a region of x = 102.5 to 224.6 um and y = 8.2 to 24.2 um (1,953 um2)
that leaves the pass-through's south stage, the correlator and the
correlation requantizer outside. The group held all 3,538 cells of the
gather, found as for the picture. The scan swap re-creates every flop, which
drops it from any group, so the trial's copy of the swap moved each new flop
into the group of the old one. ``make place NUM_THREADS=3`` then ran from
the floorplan to detailed placement in 14 minutes, with the flow of
commit 3426b4c, whose flow files equal those of ea4d098. The worst path at SS
runs from the queue head to the gather's tags::

    Startpoint: u_front.u_queue.head_match[7]_reg
    Endpoint: u_front.u_gather.tag_valid[0]_reg
                                    -42.44   slack (VIOLATED)
    tns max -944.22
    wns max -42.44

.. list-table::
   :header-rows: 1

   * - figure at placement
     - r09
     - gather in the south band (r16 trial)
   * - north band density
     - 6.7%
     - 8.5%
   * - south band density
     - 27.6%
     - 35.5%
   * - west part density
     - 51.2%
     - 47.2%
   * - channel densities (B0, B1, A)
     - 33.1, 41.7, 48.3%
     - 30.9, 41.6, 49.4%
   * - HPWL after global placement
     - 357,539 um
     - 371,088 um (+3.8%)
   * - HPWL after detailed placement
     - 392,908 um
     - 409,639 um (+4.3%)
   * - setup WNS at SS
     - -0.85 ps
     - -42.44 ps
   * - setup TNS at SS
     - -0.85 ps
     - -944.22 ps
   * - design area
     - 20,076 um2
     - 20,135 um2
   * - tile gather centroid
     - 71.9, 30.6 um
     - 139.1, 16.3 um
   * - registers centroid
     - 52.1, 60.4 um
     - 96.8, 50.1 um

.. image:: ../doc/images/krh_units_place_gather_trial.png
   :width: 800
   :alt: trial placement with the tile gather fenced into the south band

The registers followed the gather east by 45 um, the correlation
requantizer moved west out of the fenced rows, and the paths from the queue
and the registers to the gather became the worst in the design. The west
part lost 4 points of density, which it does not need, since it is 14 points
inside its budget.

Decision
--------

The floorplan stays as it is, with no guide:

- The correlator already sits under the read pins, 96% of it in the south
  band and the tile channels.
- The tile gather belongs between the queue and registers on one side and
  the AXI reader on the other, where the placer puts it. A fence in the
  south band cost 4.3% of wirelength and 42 ps of setup slack.
- Every region is inside its density budget, so the low density of the
  south band is spare room and costs nothing.

The west part, which review finding R10 feared at 70 to 80%, holds 51.2%.
The 47 um from the correlator's leaf buffers to their flops is a matter for
the clock tree (how the flops of one gate group are clustered into leaves),
not for the floorplan.

Not run
-------

- The trial was not carried past placement (no clock tree, routing or
  sign-off timing).
- A region for the correlator went no further than the first test above,
  which failed in detailed placement. The correlator already sits in the
  band.
- The unit of each unnamed cell is inferred from its connections, so a few
  cells on the borders between units may be counted with the wrong one.
