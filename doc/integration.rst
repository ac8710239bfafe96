Quartzite-KRH integration notes
===============================

These notes give what the chip level must provide and check around ``krh``.
Ports and registers are in the interface note (Quartzite-KRH interface).

Clocks
------

``clk`` is the 1.0667 GHz core clock shared with the NoC. ``ctl_clk`` is
``clk`` divided by two at the SoC clock generator, with rising edges aligned.
Both enter on the west edge as separate ports.

The head has no synchronizers between the two domains. Every path between
them is timed as one core period, register to register, and inside the block
the control tree's root is padded so that the two insertion delays match
within 20 ps at SS and at FF. The block's timing therefore holds only if the
two clock ports also arrive together.

- The skew between the rising edges of ``clk`` and ``ctl_clk`` at the block's
  ports must stay within 20 ps at every corner, both ways.
- The block's constraints add these 20 ps to the setup and the hold
  uncertainty of every path between the two clocks, so block sign-off covers
  a port skew up to that bound.
- Chip timing must check the bound on the two branches that feed the ports.
  The Liberty view of the block does not show the paths between the two
  domains, since they are internal register-to-register paths, so a larger
  skew would pass both levels unseen.

In scan shift both clock ports carry the 100 MHz test clock, ``scan_en`` is
1 and both resets are held inactive.

Resets
------

``rst_n`` and ``ctl_rst_n`` may be asserted and released asynchronously. Each
must stay low for its minimum length (interface note, *Resets*) with its
clock running. ``rst_n`` is also ARESETn of the interconnect port that faces
the AXI4 read master, and ``ctl_rst_n`` that of the port that faces the
AXI4-Lite slave.

AXI4 tie-offs
-------------

The read master drives no ARID, ARSIZE, ARBURST, ARCACHE or ARPROT. The
integration ties ARSIZE to 5 (32 bytes) and ARBURST to INCR, and gives ARID,
ARCACHE and ARPROT the values used for feature data in the SoC.

NoC pass-through
----------------

``noc_in`` enters on the north edge and ``noc_out`` leaves on the south edge,
two ``clk`` cycles later. The two register stages count in the link's latency
budget. They are never gated or reset.

Supplies
--------

VDD and VSS are block pins on M9, on straps at the SoC grid's pitch. The
static IR drop inside the block is held within 2% per rail with the SRAM
powers of the specification, measured from those pins. The drop of the SoC
grid above the block comes on top and is the chip level's share.
