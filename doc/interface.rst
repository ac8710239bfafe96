Quartzite-KRH interface
=======================

This note gives what is seen at the ports and registers of ``krh``, the
keypoint refinement head. It is written so that the head can be verified from
it alone. The function behind the ports is in the specification, sections
*Function* and *Numeric formats*.

Ports
-----

All ports are synchronous to the clock given. ``clk`` is the core clock
(0.9375 ns) and ``ctl_clk`` the control clock (1.875 ns), which is ``clk``
divided by two with rising edges aligned.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``ctl_clk``
     - in
     - 1
     -
     - west
     - control clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - west
     - core reset, active low, also ARESETn of the AXI4 read interface
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl_clk
     - west
     - control reset, active low, also ARESETn of the AXI4-Lite interface
   * - ``match_in_valid``
     - in
     - 1
     - clk
     - west
     - input match offered
   * - ``match_in_ready``
     - out
     - 1
     - clk
     - west
     - input match accepted when high together with valid
   * - ``match_in_data``
     - in
     - 64
     - clk
     - west
     - input match word
   * - ``match_out_valid``
     - out
     - 1
     - clk
     - west
     - result offered
   * - ``match_out_ready``
     - in
     - 1
     - clk
     - west
     - result taken when high together with valid
   * - ``match_out_data``
     - out
     - 64
     - clk
     - west
     - result word
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - clk
     - east
     - read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - clk
     - east
     - byte address of the burst, a multiple of 32
   * - ``m_axi_arlen``
     - out
     - 8
     - clk
     - east
     - beats minus one (0 to 15)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - clk
     - east
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - clk
     - east
     - read data, one feature position per beat
   * - ``m_axi_rresp``
     - in
     - 2
     - clk
     - east
     - read response
   * - ``m_axi_rlast``
     - in
     - 1
     - clk
     - east
     - last beat of a burst
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ctl_clk
     - west
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ctl_clk
     - west
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ctl_clk
     - west
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ctl_clk
     - west
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ctl_clk
     - west
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ctl_clk
     - west
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ctl_clk
     - west
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ctl_clk
     - west
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ctl_clk
     - west
     - read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - ctl_clk
     - west
     - read data and response
   * - ``noc_in``
     - in
     - 290
     - clk
     - north
     - NoC credit link from the vision DSP
   * - ``noc_out``
     - out
     - 290
     - clk
     - south
     - the same link, two cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - both
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - both
     - west
     - scan chain outputs

The AXI4 read master has no ID, size, burst, cache or protection outputs. The
integration ties ARID to one value, ARSIZE to 5 (32 bytes), ARBURST to INCR
and ARCACHE and ARPROT to the SoC's defaults for feature data. The head never
writes memory. The AXI4-Lite slave has no AWPROT or ARPROT inputs.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched after placement. ``scan_en`` already reaches the test enable of every
clock gate.

Match input word
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``ax``
     - image-A keypoint x, feature-map positions
   * - 19:10
     - ``ay``
     - image-A keypoint y
   * - 29:20
     - ``bx``
     - coarse image-B match x
   * - 39:30
     - ``by``
     - coarse image-B match y
   * - 55:40
     - ``score``
     - prior score, unsigned
   * - 62:56
     - ``tag``
     - host tag, returned unchanged
   * - 63
     - ``set``
     - register set of the image pair

Result word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``x_fine``
     - refined image-B x in 1/16 positions, unsigned
   * - 27:14
     - ``y_fine``
     - refined image-B y in 1/16 positions, unsigned
   * - 35:28
     - ``log_var``
     - log-variance, signed INT8
   * - 51:36
     - ``score``
     - prior score rescaled by the confidence, unsigned
   * - 58:52
     - ``tag``
     - the input match's tag
   * - 59
     - ``set``
     - the input match's set
   * - 60
     - ``error``
     - a read for the A tile or the B tile of this match had an error response
   * - 61
     - ``edge``
     - the keypoint or part of the window lies outside the feature map
   * - 63:62
     -
     - zero

Results leave in the order in which their matches entered.

Match streams
-------------

Both streams follow the usual valid/ready rules: a transfer happens at a
rising edge of ``clk`` where valid and ready are both high, valid is never
withdrawn before its transfer, and the data is stable while valid is high.

``match_in_ready`` comes straight from a flip-flop. It is low:

- in the cycles whose transfer would meet one of the queue's two fixed read
  slots of the frame (two cycles in every 28 while frames run),
- in the cycles whose transfer would meet a read that refills the head or
  look-ahead register while no frame runs,
- while the queue holds 128 matches, counting one accepted in the cycle before,
- while the core domain is in reset, as seen after its synchronizer,
- in the first cycle after the core reset ends.

Otherwise it is high, also while the head is idle or stopped. While no frame
runs, the queue issues its refill reads one at a time, so ready is low in at
most one cycle of any four. A stopped head with an empty queue lowers ready in
exactly two cycles while matches arrive, one for each register. A match that
is accepted is always written to the queue. Ready may be high while valid is
low.

``match_out_valid`` comes from the six-entry output FIFO. The head never
withdraws a result once offered, except by a core reset.

AXI4 read master
----------------

The master reads feature tiles for the tile gather. Every burst is INCR with
32-byte beats, one to sixteen beats long, and never crosses a 4 KB boundary.
At most eight bursts are outstanding. All bursts use one ID, so data returns
in order. ``m_axi_rready`` is high whenever a burst is outstanding, because the
tile buffers always have room for the data that was asked for.

When ``ENABLE`` falls, a tile load in progress is abandoned. A burst that was
decided before the ``clk`` edge that takes the write to ``CTRL`` can still
appear on the read address channel in the cycle after that edge, but no later
burst is requested until ``ENABLE`` is set again. Bursts already requested
complete normally.

A beat whose RRESP is SLVERR or DECERR is written to the tile buffer as zeros.
The tile is marked with an error, which every match that uses the tile
reports in its ``error`` bit, and the first such beat's address and response
are captured in ``ERR_ADDR_LO``, ``ERR_ADDR_HI`` and ``ERR_INFO``. A tile with
an error stays resident like any other tile. RRESP of EXOKAY is taken as OKAY.

While the core domain is in reset, ``m_axi_arvalid`` is low and
``m_axi_rready`` is high, so that data of bursts issued before the reset
drains into nothing. The interconnect port is reset with ``rst_n``, as the
AXI4 protocol asks, so normally no such beat arrives.

AXI4-Lite slave
---------------

The slave decodes a 4 KB window with 32-bit registers at word addresses.
It handles one transaction at a time. A write takes its address and its data
in the same cycle (``s_axil_awready`` and ``s_axil_wready`` rise together once
both valids are high). When a write and a read are offered in the same cycle,
the write is served first, and the read then returns the value after the
write. Byte strobes apply to every writable field. Reads of write-only bits
return zero. Writes to read-only registers are ignored, with OKAY. An
address outside the map reads zero and ignores writes, with OKAY.

Responses and their latency:

- A register access is answered one or two control cycles after it is taken.
- A weight window access, a ``COMMIT`` write and a write of ``ERR_INFO``
  with bit 8 and byte strobe 1 set are passed to the core as a strobe. The
  core accepts or refuses it when the strobe arrives and returns the
  outcome, which the slave answers with. The slave samples the outcome two
  control cycles after the strobe ends, so such an access is answered four
  control cycles after it is taken: its response can be taken at the fourth
  control edge after the handshake.
- An access that needs the core (weight window, ``COMMIT``, a write of
  ``ERR_INFO`` with bit 8 and byte strobe 1 set) while the core domain is in
  reset is answered with SLVERR one control cycle after it is taken, and one
  that a core reset cuts off is answered with SLVERR. Neither has an
  effect.

Register map
------------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``CTRL``
     - rw
     - 0
     - [0] ``ENABLE``: the head takes matches from the queue while 1
   * - 0x004
     - ``STATUS``
     - ro
     -
     - [0] ``STOPPED``, [1] ``CORE_RESET``, [2] ``SET0_USED``,
       [3] ``SET1_USED``, [4] ``ERROR``, [5] ``QUEUE_EMPTY``,
       [15:8] ``QUEUE_COUNT``
   * - 0x008
     - ``COMMIT``
     - wo
     -
     - [0] commit set 0, [1] commit set 1
   * - 0x00C
     - ``ERR_ADDR_LO``
     - ro
     - 0
     - [31:0] address bits 31:0 of the first error beat
   * - 0x010
     - ``ERR_ADDR_HI``
     - ro
     - 0
     - [7:0] address bits 39:32
   * - 0x014
     - ``ERR_INFO``
     - rw1c
     - 0
     - [1:0] RRESP of the first error beat, [8] ``VALID`` (write 1 to clear
       the capture and ``STATUS.ERROR``)
   * - 0x018
     - ``MATCH_COUNT``
     - ro
     - 0
     - results written to the output FIFO, wrapping
   * - 0x01C
     - ``TILE_COUNT``
     - ro
     - 0
     - tile loads started, including a tile that lies wholly outside the
       map, wrapping
   * - 0x040 + 0x20 s
     - ``BASE_A_LO`` of set s
     - rw
     - 0
     - [31:5] image-A map base, bits 31:5 (bits 4:0 read 0)
   * - 0x044 + 0x20 s
     - ``BASE_A_HI``
     - rw
     - 0
     - [7:0] image-A map base, bits 39:32
   * - 0x048 + 0x20 s
     - ``BASE_B_LO``
     - rw
     - 0
     - [31:5] image-B map base, bits 31:5
   * - 0x04C + 0x20 s
     - ``BASE_B_HI``
     - rw
     - 0
     - [7:0] image-B map base, bits 39:32
   * - 0x050 + 0x20 s
     - ``SIZE``
     - rw
     - 0
     - [9:0] map width minus one, [25:16] map height minus one
   * - 0x054 + 0x20 s
     - ``PITCH``
     - rw
     - 0
     - [23:5] row pitch in bytes (bits 4:0 read 0)
   * - 0x800 to 0xFFF
     - weight window
     - rw
     -
     - weight SRAM word w, bytes 4k to 4k+3, at 0x800 + 32 w + 4 k

The register sets are at 0x040 (set 0) and 0x060 (set 1). Both images of a
pair share the set's size and pitch. The feature at position (x, y) of a map
is the 32 bytes at base + y * pitch + 32 x, channel c at byte c, as signed
INT8.

``STATUS`` fields are read directly from the core domain:

- ``STOPPED`` is 1 when no new match can enter the correlator (``ENABLE`` is 0
  or no match is in the queue's head register; a match that enters an empty
  queue reaches it five cycles after its transfer and ``STOPPED`` falls one
  cycle later, so ``STOPPED`` can read 1 with ``QUEUE_COUNT`` 1 until then),
  every match in flight has reached the output FIFO, no burst is
  outstanding and no weight access or bias copy is in progress.
- ``CORE_RESET`` is 1 while the core domain is in reset.
- ``SETs_USED`` is 1 while a queued or in-flight match uses set s: from the
  match's transfer until its result enters the output FIFO.
- ``ERROR`` is ``ERR_INFO.VALID``.
- ``QUEUE_COUNT`` is the number of matches in the queue, 0 to 128 (128 reads as
  0x80 with ``QUEUE_EMPTY`` 0).

``ERR_ADDR_LO``, ``ERR_ADDR_HI`` and ``ERR_INFO`` capture the first error beat
since the last clear or core reset; a beat in the core cycle of the clear is
captured. A clear leaves the address and RRESP until the next capture, and a
core reset sets them to 0.

Register sets
~~~~~~~~~~~~~

The core copies a register set when a match that uses it reaches the queue
head and the set is not active, or when the active set's copy is invalid.
The copy, not the register, gives the addresses and geometry of every tile
load. The tile gather looks ahead only at matches of the active set. It stops
at the first queued match whose set differs, and goes on once that match is
at the head and its set has been copied.

The host may rewrite a set while its ``SETs_USED`` bit is 0, or while
``STATUS.STOPPED`` is 1 and ``ENABLE`` is 0. After rewriting a set, or the
feature maps at its addresses, the host writes ``COMMIT`` with the set's bit.
The write is answered once the core has invalidated that set's tags and its
copy, so a later match of the set loads its tiles anew. ``COMMIT`` is refused
with SLVERR, and does nothing, while a set that it names is used and the head
is not stopped. While ``ENABLE`` is 1, no match of the set may arrive from
the first write until ``COMMIT`` is answered; otherwise rewrite the set with
``ENABLE`` at 0 and ``STOPPED`` at 1.

When ``ENABLE`` rises, the core invalidates both copies and every tag. This
covers a control reset, which clears both sets while matches stay queued: the
host rewrites the sets with ``ENABLE`` at 0 and then sets ``ENABLE``.

A write to a set while it is used and the head runs is not refused, but the
matches that use the set may then give wrong results. The bench does not do
this.

Weight window
~~~~~~~~~~~~~

The window maps the 64 x 256-bit weight SRAM. A read returns the 32-bit lane
of the word. A write changes the bytes named by the strobes and leaves the
rest of the word unchanged, by a read-modify-write inside the core.

Each window access is passed to the core, which accepts it only if the head is
stopped when the strobe arrives. An accepted access completes before the head
can leave the stopped state. A refused one is answered with SLVERR, and the
memory is left unchanged and a read returns zero. An update of several
words is made with ``ENABLE`` at 0 and ``STOPPED`` at 1. There is no order to
keep between the window and the engine, because they never use the SRAM
together.

The biases and requantizer settings are copied from the SRAM into registers
each time the head leaves the stopped state, and after a core reset before the
first frame. The layout of the SRAM is in the specification, section
*Weight memory*.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - match write and a queue read slot
     - cannot meet: ready is low for a transfer that would fall on a read
       slot. If a write meets a read slot at a wake-up, the read waits a
       cycle, and no match is lost.
   * - AXI4-Lite write and read in the same cycle
     - the write first, then the read, which returns the new value
   * - AXI4-Lite write and read of one register in successive cycles
     - each sees the other's effect in the order taken
   * - weight window and the engine
     - cannot meet: the window acts only while stopped, and the head stays
       stopped until the access ends
   * - weight window strobe and the head leaving the stopped state at one edge
     - the access wins: it is accepted and the head leaves one cycle after
       it ends
   * - ``COMMIT`` and a tile load of that set
     - a load of a set runs only while the set is used, and ``COMMIT`` is then
       refused
   * - register set rewrite and its use
     - the copy at the queue head decides; see *Register sets*
   * - ``ENABLE`` cleared and a match at the head
     - a frame that has started finishes; no later frame takes a match. A
       take decided before the ``clk`` edge that takes the write to ``CTRL``
       still happens in the cycle after that edge.
   * - core reset and a match in the queue or in flight
     - the match is lost with no result; the host resends it

Resets
------

Both resets are asynchronous at the ports and pass through two-flop
synchronizers on both edges, so the logic sees each reset two cycles of its
own clock after the port changes. The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - the queue, tags, tile buffers' valid bits, the pipeline, the output
       FIFO (an offered result is withdrawn), copies of the register sets,
       counters and error capture, the AXI4 read master; the biases are
       copied again before the first frame
     - the registers of ``ctl_clk`` (sets, ``CTRL``), the weight SRAM
   * - ``ctl_rst_n`` alone
     - 4 ``ctl_clk`` cycles
     - ``CTRL`` (``ENABLE`` falls), both register sets, the AXI4-Lite slave
     - the queue and the tags; the head drains the matches in flight and
       stops with the queue intact
   * - both
     - the longer of the two
     - all of the above
     -

The specification derives the minimum lengths (section *Clocks, resets and
modes*).

While a domain is in reset, no port of that domain accepts a transfer:
``match_in_ready``, ``m_axi_arvalid``, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low, and ``match_out_valid``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A transfer in the two cycles
before the reset reaches the logic is taken and then cleared with the rest.
In the first cycle after the synchronized reset ends, ports stay closed, and
from the second cycle they work normally.

After a core reset the weight SRAM is unchanged, and the biases are copied
again before the first frame. After a control reset the weight SRAM is also
unchanged, so the host need not reload the weights.

The pass-through ``noc_in`` to ``noc_out`` is never reset and never stops:
``noc_out`` at edge n+2 equals ``noc_in`` at edge n.
