Quartzite-KRH specification
===========================

Quartzite-KRH (``krh``) is the keypoint refinement head of the tracking SoC.
For every coarse match it correlates the 32-channel INT8 descriptor at the
image-A keypoint with a 5 x 5 window around the match in image B, passes the
25 correlations through a 25-16-16-4 INT8 network, and returns a subpixel
offset, a log-variance and a rescaled score. The head is one flat ASAP7 macro
with a core clock of 1.0667 GHz, about 50,000 standard cells and eight SRAMs.

The ports, registers and the outcome of requests that meet are in the
interface note (Quartzite-KRH interface). This document gives the function,
the numeric formats, the units and their frame schedule, clocking and resets,
and the floorplan.

Function
--------

A match (see the interface note, *Match input word*) names a keypoint
(``ax``, ``ay``) in the image-A feature map, a coarse position (``bx``,
``by``) in the image-B feature map and the register set of the pair. A
feature position outside a map (x at or above the width, or y at or above
the height) reads as 32 zeros. So does a position whose read returned an
error response.

For one match:

1. The descriptor ``a[c]``, c = 0 to 31, is the image-A feature at
   (``ax``, ``ay``).
2. For each window position i = 5 (dy + 2) + (dx + 2), with dx and dy from -2
   to 2 (raster order, x fastest), the correlation is
   ``corr[i] = sum over c of a[c] * b(bx + dx, by + dy)[c]``, an exact signed
   sum of 21 bits. Positions with a negative coordinate lie outside the map.
3. ``x0[i] = rq(corr[i], 0)``, signed INT8, with no ReLU.
4. Layer 1: ``acc1[j] = b1[j] + sum over i of W1[j][i] * x0[i]`` for j = 0 to
   15, and ``x1[j] = max(0, rq(acc1[j], 1))``.
5. Layer 2: ``acc2[j] = b2[j] + sum over k of W2[j][k] * x1[k]`` for j = 0 to
   15, k = 0 to 15, and ``x2[j] = max(0, rq(acc2[j], 2))``.
6. Layer 3: ``acc3[j] = b3[j] + sum over k of W3[j][k] * x2[k]`` for j = 0 to
   3, and ``y[j] = rq(acc3[j], 3)`` with no ReLU.
7. ``dx = y[0]``, ``dy = y[1]``, ``log_var = y[2]``, and the confidence logit
   is ``y[3]``.

The result word (interface note, *Result word*) then holds:

- ``x_fine = clamp(16 bx + dx, 0, 16383)`` and
  ``y_fine = clamp(16 by + dy, 0, 16383)``,
- ``log_var``,
- ``score = (prior score * sig[y[3]]) >> 8``, truncated,
- ``tag`` and ``set`` of the match,
- ``error``: some beat of the A tile or the B tile that the match used
  (see *Tiles*) had an error response,
- ``edge``: the keypoint lies outside the A map, or some of the 25 window
  positions lies outside the B map.

Numeric formats
---------------

Weights ``W1``, ``W2`` and ``W3`` are signed INT8. Biases are signed 24-bit
integers. Every product is exact, and every sum is kept in 24 bits, two's
complement, wrapping. With the biases below 2\ :sup:`22` in magnitude, as the
weight loader must ensure, no sum wraps, so accumulation is exact.

The requantizer of layer n, ``rq(v, n)``, takes a signed value v (21 or 24
bits), an unsigned 16-bit scale ``S[n]`` and a shift ``R[n]`` from 0 to 63:

1. ``p = v * S[n]``, exact (at most 40 bits, signed).
2. ``q = p / 2^R[n]`` rounded to the nearest integer, ties to the even
   integer. With ``R[n]`` = 0, q = p.
3. The result is q saturated to -128 to 127.

The sigmoid table ``sig[v]``, v from -128 to 127, is
``min(255, floor(256 / (1 + exp(-v / 16)) + 0.5))``, unsigned 8-bit. It is
generated into the RTL, and the model computes it the same way.

Weight memory
-------------

The 64 x 256-bit weight SRAM holds every weight, bias and requantizer setting.
Byte b of word w lies at bits 8b+7:8b of the word, and at window offset
0x800 + 32 w + b.

.. list-table::
   :header-rows: 1

   * - words
     - bytes
     - content
   * - 0 to 24
     - 0 to 15
     - byte j of word i: ``W1[j][i]``
   * - 0 to 15
     - 16 to 31
     - byte 16 + j of word k: ``W2[j][k]``
   * - 16 to 23
     - 16 to 23
     - byte 16 + j of word 16 + m: ``W3[j][m]``; byte 20 + j: ``W3[j][m + 8]``
       (j = 0 to 3, m = 0 to 7)
   * - 16 to 23
     - 24 to 31
     - unused
   * - 25 to 31
     - all
     - unused
   * - 32, 33
     - all
     - ``b1[j]`` as 32-bit little-endian field j mod 8 of word 32 + j / 8;
       bits 31:24 of each field are ignored
   * - 34, 35
     - all
     - ``b2[j]``, likewise
   * - 36
     - fields 0 to 3
     - ``b3[j]``
   * - 37
     - fields 0 to 3
     - field n: ``S[n]`` in bits 15:0 and ``R[n]`` in bits 21:16, for n = 0
       (correlation), 1, 2 and 3 (layers)
   * - 38 to 63
     - all
     - unused

Word k is read once in every frame that has work, and serves both lane
groups in that cycle (see *Frame schedule*). Unused bytes are stored and read
back through the window but have no effect.

Tiles
-----

The tile gather loads feature tiles of 16 x 16 positions into the tile
buffers. A position fills one 256-bit word, split over the two SRAMs of the
tile (channels 0 to 15 and 16 to 31), at word address 16 ly + lx.

- The image-A tile of a keypoint is (``ax`` / 16, ``ay`` / 16) and starts at
  position (16 tx, 16 ty).
- The image-B tile of a match is (kx, ky) = (``bx`` / 12, ``by`` / 12), and it
  starts at (12 kx - 2, 12 ky - 2). The 5 x 5 window around (``bx``, ``by``)
  then lies inside the tile, at local position
  (``bx`` - 12 kx, ``by`` - 12 ky) to that plus 4.
- Positions of a tile outside the map are written as zeros and are never
  read from memory. Each tile row inside the map is one burst of up to 16
  beats, split in two where it would cross a 4 KB boundary.
- A tag holds the tile coordinates, the register set, a valid bit and an
  error bit. A tile is resident when its tag is valid, its set and
  coordinates match and its load has finished.

Two image-B tiles are double-buffered: the correlator reads one while the
other loads. The single image-A tile is reloaded on a miss. Its descriptor is
read into a register at the start of each frame, so the next keypoint's tile
can load during the frame.
