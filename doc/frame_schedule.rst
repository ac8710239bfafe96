Quartzite-KRH frame schedule
============================

The core works in frames of 28 cycles. A match can be taken only in slot 0
of a frame, so with tiles resident and the output drained one match
completes every 28 cycles. Every unit then does the same work at the same
slots of every frame, and its control flops are decoded from the slot
counter and a five-bit record of which of the last five frames took a match.
Nothing in the core stalls. A frame that takes no match runs empty.

In the tables, N is the match taken in slot 0 of the current frame, and N-k
the match taken k frames earlier. Cycle t of a match counts from its take
(``head_take`` high in cycle 0), so cycle t falls in slot t mod 28 of the
frame t / 28 later.

Pipeline of one match
---------------------

.. list-table::
   :header-rows: 1

   * - cycles after the take
     - step
   * - 0
     - ``head_take``, A descriptor read, first B read
   * - 0 to 24
     - B window reads in raster order, x fastest (``b_busy`` high)
   * - 1
     - A descriptor into its register
   * - 1 to 25, 2 to 26
     - B operand registers, then 32 products
   * - 3 to 27, 4 to 28
     - adder tree, then correlation register
   * - 5 to 31
     - correlation requantizer (x0 leaves in cycles 8 to 32)
   * - 7 to 31
     - weight words 0 to 24 read for layer 1
   * - 8 to 34
     - lanes 0 to 15: operands, products, accumulate, capture in cycle 34
   * - 35 to 54
     - layer-1 requantizer drains the capture register, x1 written to its
       bank in cycles 39 to 54
   * - 63 to 78
     - weight words 0 to 15 read for layer 2
   * - 64 to 81
     - lanes 16 to 31: layer 2, capture in cycle 81
   * - 82 to 101
     - layer-2 requantizer drains 16 sums, x2 written to its bank in
       cycles 86 to 101
   * - 107 to 114
     - weight words 16 to 23 read for layer 3
   * - 108 to 117
     - lanes 16 to 23: layer 3, capture in cycle 117
   * - 126 to 133
     - the same requantizer takes the four sums of lanes j and 4 + j, and
       gives dx, dy, log_var and the logit in cycles 130 to 133
   * - 130 to 134
     - match record and outputs into the output stage, sigmoid in cycle
       133, result into the output FIFO at the edge that ends cycle 134

The result is offered on ``match_out_valid`` 135 cycles after the take, so
five matches can be in flight. The layers cannot follow more closely. Layer 2
of a match reads words 0 to 15, which come at the start of a frame's word
sequence, while its inputs depend on word 24 of the layer-1 sequence, so
layer 2 runs two frames after layer 1. Layer 3 follows layer 2 by one frame
for the same reason.

Slot table
----------

The busy slots of each unit within one frame at full rate.

.. list-table::
   :header-rows: 1

   * - unit
     - slots
     - match
   * - B window reads
     - 0 to 24
     - N
   * - correlator registers
     - 1 to 27
     - N
   * -
     - 0
     - N-1
   * - correlation requantizer
     - 5 to 27
     - N
   * -
     - 0 to 3
     - N-1
   * - lanes 0 to 15 (layer 1)
     - 8 to 27
     - N
   * -
     - 0 to 6
     - N-1
   * - layer-1 requantizer
     - 7 to 26
     - N-1
   * - lanes 16 to 31 (layer 2)
     - 8 to 25
     - N-2
   * - lanes 16 to 23 (layer 3)
     - 24 to 27
     - N-3
   * -
     - 0 to 5
     - N-4
   * - layer-2 and layer-3 requantizer
     - 26, 27
     - N-2 (layer 2)
   * -
     - 0 to 17
     - N-3 (layer 2)
   * -
     - 14 to 21
     - N-4 (layer 3)
   * - output stage
     - 18 to 22
     - N-4

The requantizers take new inputs in 25, 16 and 20 cycles of each frame.

One weight word is read per cycle and serves both lane groups. Slot s reads
word (s - 7) mod 28, and slots 4 to 6 read nothing.

.. list-table::
   :header-rows: 1

   * - slots
     - words
     - layer 1
     - layer 2
     - layer 3
   * - 7 to 22
     - 0 to 15
     - N
     - N-2
     -
   * - 23 to 27
     - 16 to 20
     - N
     -
     - N-3
   * - 0 to 2
     - 21 to 23
     - N-1
     -
     - N-4
   * - 3
     - 24
     - N-1
     -
     -

Lanes 16 to 31 end layer 2 and start layer 3 in the same cycle. The last
product of layer 2 goes straight from the adder into the capture register
while the accumulators of lanes 16 to 23 load the layer-3 biases, so no
cycle is lost between the layers.

The x1 and x2 banks are single registers per value. Each value is read for
the next layer at least three cycles before the following match overwrites
it.

Taking a match
--------------

The sequencer decides in slot 27, from flops, to take the head in slot 0.
It takes the head when the core is running, ``enable`` has been high for two
cycles, ``head_ready`` is high and the output FIFO has room. Room means that
the results in the FIFO plus the matches in flight are fewer than the FIFO's
depth, so every match in flight is sure of an entry however long
``match_out_ready`` stays low. At full rate four matches are in flight at the
take, so the FIFO holds six entries. This leaves one entry for a result that
the receiver has not yet taken.

The frame counter stops in slot 0 when no match is in flight and none is
taken, and the head-level clock gate then closes. The next take restarts it
in slot 0.

Stopping
--------

The core runs frames only in its running state. It enters the stopped
state when ``enable`` is low or ``head_valid`` is low (no match in the
queue's head register), every match taken has
reached the output FIFO, the front end is quiet and the weight store is idle.
It leaves when ``enable`` and ``head_valid`` are high and no weight command
is starting or running. It then requests the bias copy, waits for
``params_valid`` to fall and rise again, and returns to the running state.
A match that was taken before ``enable`` fell finishes with the biases and
scales that it started with.
