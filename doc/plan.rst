Kanab-FEC decoder plan
======================

Kanab-FEC decodes serially concatenated convolutional codes of the CCSDS 131.2
kind (Flexible Advanced Coding and Modulation Scheme for High Rate Telemetry
Applications) for a ground demodulator. It takes soft bits from the demapper,
finds the frame's format from its descriptor, stores the frame's channel values
and runs up to eight max-log-MAP iterations on eight SISO lanes in lockstep.
Decoded information bits leave through the frame-store port.

The block is one level, ``kanab_fec``, laid out flat on sky130_fd_sc_hd with
fourteen ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros at 100 MHz. The same RTL
synthesizes on IHP SG13G2 with ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as a
reference only. Ports and registers are specified in "Kanab-FEC interface".

We do not hold a copy of the recommendation. Every code parameter below (the
generator polynomials, the puncturing patterns, the descriptor codebook, the
format table, the frame shapes and the place of the pruned positions) is the
project's own choice, made to keep the plan's design rules. A format table
taken from the recommendation must be checked against the same rules before
it replaces this one.

Code and frame
--------------

Outer code
~~~~~~~~~~

The outer mother code is the four-state, rate 1/2 feed-forward code with
generators 7 and 5 (octal). For information bit ``u[t]`` and state
``s = 2*u[t-1] + u[t-2]`` the coded bits are::

    c0[t] = u[t] ^ u[t-1] ^ u[t-2]
    c1[t] = u[t] ^ u[t-2]
    next state = 2*u[t] + u[t-1]

The encoder starts in state 0 and is not terminated. One trellis step carries
one information bit, so a frame has K outer steps.

Puncturing
~~~~~~~~~~

Each format punctures the mother code with a pattern of period ``T`` steps
that keeps ``B`` of the ``2T`` coded bits, so the outer rate is ``T/B``. Step
``t`` uses column ``t % T`` of the pattern. Only the sent bits are stored and
carried by the inner code.

.. list-table:: Puncturing patterns (1 = sent)
   :header-rows: 1

   * - outer rate
     - T
     - B
     - c0 row
     - c1 row
     - free distance
   * - 1/2
     - 1
     - 2
     - 1
     - 1
     - 5
   * - 2/3
     - 2
     - 3
     - 1 1
     - 1 0
     - 3
   * - 3/4
     - 3
     - 4
     - 1 0 1
     - 1 1 0
     - 3
   * - 5/6
     - 5
     - 6
     - 1 0 1 0 1
     - 1 1 0 1 0
     - 2
   * - 7/8
     - 7
     - 8
     - 1 0 0 0 1 0 1
     - 1 1 1 1 0 1 0
     - 2

Every pattern sends both bits of its first step. Two kinds of position fall
on that step. The first inner position of lanes 1 to 7, whose extrinsic
value is always 0, is its c0, and every pruned position is its c1 (below). A
pattern that sends one bit at step 0 loses that bit at one of the two
places. Rotating the 3/4 pattern so that its two-bit step comes last, for
example, leaves 276 steps of 128 x 192 without a sent bit.

Interleaver
~~~~~~~~~~~

The sent bits fill an R x C array row by row, in step order and, inside a
step, c0 before c1. Position (r, c) holds sent bit ``r*C + c``. The inner code
reads the array column by column: inner position ``q`` is array position
``(q % R, q / R)``.

The array is cut into an 8 x 8 grid of tiles of ``TR = R/8`` rows and
``TC = C/8`` columns. Inner positions ``q`` from ``l*Q`` to ``(l+1)*Q - 1``, with
``Q = R*C/8``, are the columns of column tile ``l``. We call that range the
inner segment of lane ``l``. The outer segment of lane ``l`` is the ``K/8``
steps whose sent bits fill row tile ``l``. Q is a multiple of B, so every outer
segment starts at step 0 of the pattern, and::

    K = 8 * (Q / B) * T

Pruned positions
~~~~~~~~~~~~~~~~

``P = R*C - N`` positions carry no channel bit. In column tile ``l`` they are
the bottom ``p[l]`` rows of column ``(l+1)*TC - B + 1``, with::

    p[l] = P / 8 + (l < P % 8 ? 1 : 0)

In inner order they are the last ``p[l]`` positions before inner position
``l*Q + (TC - B + 2)*R``. B divides both C and TC, so the sent-bit number
``r*C + c`` of every pruned position is 1 modulo B. A pruned position is
therefore always phase 1 of the pattern, which is c1 of step 0, a step that
also sends c0. At rate 1/2 this column is the last one of the tile.

The pruned positions are not in the last column at the higher rates, because
there every candidate pattern put them on a step that sends c0 alone. Such a
step loses its only bit, and the model decoded those frames with 2 to 176
wrong bits without noise.

A pruned position is a null step of the inner code (known-zero input, the
state holds, no output is sent) and a punctured bit of the outer code
(a-priori value 0).

Inner code
~~~~~~~~~~

The inner code is the two-state accumulator ``y[q] = y[q-1] ^ x[q]``, started
at ``y[-1] = 0``, where ``x[q]`` is the array bit at inner position ``q``. At a
null step ``x`` is taken as 0. The channel bits are ``y[q]`` for the
non-pruned positions in increasing ``q``, N per frame.

Descriptor
~~~~~~~~~~

A frame starts with 64 descriptor bits, the codeword of its format number
``f`` (1 to 27) in a first-order Reed-Muller code of length 64::

    d[i] = parity(f & i),   i = 0 .. 63

Any two codewords differ in exactly 32 bits. The descriptor is followed by
the N channel bits.

Soft values
~~~~~~~~~~~

Every bit arrives as a 6-bit two's complement soft value, positive for a
likely 0 (a log-likelihood ratio ``log P(0)/P(1)`` in the demapper's scale).
An input beat carries eight values, value ``i`` in ``dmd_data[6*i+5:6*i]``,
value 0 first in the bit order.

Format table
~~~~~~~~~~~~

Formats 1 to 6 are QPSK (N = 16,200) and 7 to 12 are 8PSK (N = 24,300).
Only these are decoded. Formats 13 to 17 are 16APSK, 18 to 22 are 32APSK
and 23 to 27 are 64APSK, and a frame of any of them is counted and dropped.

Every QPSK shape has P = 696 and ``p[l] = 87``. Every 8PSK shape has P = 276,
with ``p[l] = 35`` for ``l < 4`` and 34 above. The pattern column names the
row of the puncturing table.

.. list-table:: Decoded formats
   :header-rows: 1

   * - f
     - mod
     - R x C
     - pattern
     - K
     - K / N
     - output words
     - cycles an iteration
     - cycles a frame
     - error-free Eb/N0 (dB)
   * - 1
     - QPSK
     - 88 x 192
     - 1/2
     - 8,448
     - 0.521
     - 264
     - 2,752
     - 24,141
     - 10.0
   * - 2
     - QPSK
     - 176 x 96
     - 1/2
     - 8,448
     - 0.521
     - 264
     - 2,752
     - 24,141
     - 6.5
   * - 3
     - QPSK
     - 88 x 192
     - 2/3
     - 11,264
     - 0.695
     - 352
     - 2,928
     - 25,469
     - 12.5
   * - 4
     - QPSK
     - 88 x 192
     - 5/6
     - 14,080
     - 0.869
     - 440
     - 3,104
     - 26,877
     - 10.5
   * - 5
     - QPSK
     - 352 x 48
     - 2/3
     - 11,264
     - 0.695
     - 352
     - 2,928
     - 25,469
     - 12.5
   * - 6
     - QPSK
     - 176 x 96
     - 5/6
     - 14,080
     - 0.869
     - 440
     - 3,104
     - 26,877
     - 10.0
   * - 7
     - 8PSK
     - 128 x 192
     - 1/2
     - 12,288
     - 0.506
     - 384
     - 3,952
     - 34,794
     - 11.0
   * - 8
     - 8PSK
     - 256 x 96
     - 2/3
     - 16,384
     - 0.674
     - 512
     - 4,208
     - 36,722
     - 13.0
   * - 9
     - 8PSK
     - 128 x 192
     - 3/4
     - 18,432
     - 0.759
     - 576
     - 4,336
     - 37,746
     - 8.5
   * - 10
     - 8PSK
     - 256 x 96
     - 5/6
     - 20,480
     - 0.843
     - 640
     - 4,464
     - 38,770
     - 10.5
   * - 11
     - 8PSK
     - 128 x 192
     - 7/8
     - 21,504
     - 0.885
     - 672
     - 4,528
     - 39,282
     - 9.5
   * - 12
     - 8PSK
     - 512 x 48
     - 2/3
     - 16,384
     - 0.674
     - 512
     - 4,208
     - 36,722
     - 9.5

A frame has K/32 output words. The cycles are the model's estimate at eight
iterations, derived under Throughput. The last column is the lowest Eb/N0,
in steps of 0.5 dB, at which the model decoded four random frames without a
wrong bit at eight iterations. Four frames a point make it a coarse guide,
not a threshold that a test can rely on.

The code's distance is small, because the interleaver is a plain row-column
one and the punctured outer codes have a free distance of 2 or 3. The errors
that remain near the error-free figure sit at the last step of a window. The
backward recursion starts there from equal metrics, so that step rests on
its own sent bits, and one wrong channel value can flip it. At rate 2/3 the
last step of every window sends c0 alone, which is why those formats need
the most. The expected outputs of the test cases follow the decoder exactly,
errors included.

The shapes are chosen as follows:

- Among the 8PSK shapes, B must divide TC, so 3/4 fits 128 x 192 and
  256 x 96 only, and 7/8 fits 128 x 192 only.
- Format 10 is 256 x 96 and not 512 x 48. A 48-column array has tiles six
  columns wide, one 5/6 period, so every period of the pruned rows loses c1
  of step 0. The code left there (c0 row 1 0 1 0 1, c1 row 0 1 0 1 0) is
  catastrophic.
- Format 12 keeps 512 x 48 at rate 2/3, where a tile holds two periods.
- Formats 5 and 6 are 352 x 48 at 2/3 and 176 x 96 at 5/6. At 5/6 the 87
  pruned rows of 352 x 48 cover all of row tile 7, whose code is then
  catastrophic, the same fault as 512 x 48.

Design rules
~~~~~~~~~~~~

Every decoded format keeps these rules, and the model checks each of them
(``make model``):

- N <= 24,300 and R x C <= 24,576, so that every bank holds at most 512 words.
- R is a multiple of 8 and C of 48, so that tiles are equal and a tile row is
  a whole number of six-value words.
- Q = R*C/8 is a multiple of 32, of 6 and of B, so that an inner segment is a
  whole number of windows and of words, and every outer segment starts at
  step 0 of the pattern.
- K/8 is a multiple of 32, so that an outer segment is a whole number of
  windows.
- K/32 is at most 1,024, the reach of the word field of ``fs_addr``.
- R >= 88, the read-modify-write bound of the inner pass (below).
- B divides TC and ``p[l] <= R``, so that every pruned position is c1 of a
  step that keeps c0.
- Every step of the pattern sends at least one bit, and no step loses all its
  sent bits to pruning.
- The punctured code is not catastrophic. The model builds the encoder's
  trellis over one period, with a node for each state and step of the
  period, and fails on any cycle of branches without a sent 1 other than the
  all-zero self loop at state 0. Such a cycle would give two information
  sequences that differ in infinitely many bits the same sent bits.
- The code of the pruned rows is not catastrophic either. In the bottom
  ``p[l]`` rows pruning removes c1 of step 0 from one period of each column
  tile, and the same check runs on the pattern of such a row.
- Every window is observable. The information bits of a window must be fixed
  by its sent, unpruned bits and the state at its start, where the first
  inner position of segments 1 to 7 counts as unseen and the state at the
  start of outer segments 1 to 7 counts as unknown.
- Two random frames of every format, sent without noise, decode without a
  wrong bit at one and at eight iterations.
- The cycle estimate stays within 4,856 cycles an iteration and 42,000 a
  frame.

No step may lose all its bits because the backward recursion restarts at
every window end. A step without a coded bit at the end of a window would
leave its information bit undetermined. Rate 1/2 shapes such as 96 x 192
(P = 2,232) break ``p[l] <= R``, and the model decoded such frames with 20 to
105 wrong bits without noise. Each check is shown failing on a bad pattern
or shape in ``model/test_model.py``.

Frame format of the output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Decoded bit ``u[t]`` is bit ``t % 32`` of output word ``t / 32``. Each word
leaves with ``fs_addr = {frame_number[5:0], word[9:0]}``, where
``frame_number`` counts decoded frames from 0 after reset and wraps at 64. A
frame has up to 672 words (format 11), which is why the word field has 10
bits. Words of one frame may leave in any order. Every word of a frame
leaves exactly once.

Decoding
--------

Quantization
~~~~~~~~~~~~

The loader saturates each 6-bit data value to the 4-bit channel value
``ch = min(max(v, -7), 7)``. Extrinsic values are 5 bits, saturated to
-15 .. 15. Descriptor values keep all 6 bits.

Two operations recur below::

    boxplus(a, b) = sign(a) * sign(b) * min(|a|, |b|)     (sign(0) = +1)
    scale(e)      = sign(e) * ((3 * |e|) >> 2)
    sat15(e)      = min(max(e, -15), 15)

Every metric below is an exact integer. The widths in the last column of each
table are wide enough that the hardware's results equal the exact ones, and
the bounds are derived under each table.

Inner engine (accumulator)
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the two states of the accumulator, each recursion keeps only the
difference of the two state metrics (state 0 minus state 1). For a step with
channel value ``ch`` and a-priori value ``a``::

    alpha[q+1] = ch + boxplus(alpha[q], a)
    beta[q]    = boxplus(a, ch + beta[q+1])
    e[q]       = boxplus(alpha[q], ch + beta[q+1])
    written    = sat15(scale(e[q]))

At a null step ``alpha[q+1] = alpha[q]``, ``beta[q] = beta[q+1]`` and the
written value is 0.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - width
   * - alpha
     - -31 .. 31 (``|alpha| <= 7 + 15 = 22`` after the first step)
     - 6 bits
   * - beta
     - -15 .. 15 (``|beta| <= |a|``)
     - 5 bits
   * - ch + beta
     - -22 .. 22
     - 6 bits
   * - e
     - -22 .. 22
     - 6 bits

The start value of ``alpha`` is +31 at ``q = 0`` (the encoder starts in state
0) and 0 at the start of every other inner segment. ``beta`` starts at 0 at
the end of every window.

Outer engine (4-state code)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The a-priori values of the two coded bits of a step are ``a0`` and ``a1``. A
punctured bit, and a pruned one, enters with the a-priori value 0. For a
branch with coded bits (c0, c1) the branch metric is::

    g = (c0 == 0 ? a0 : 0) + (c1 == 0 ? a1 : 0)

The recursions keep four state metrics::

    alpha[t+1][s'] = max over branches (s, u) -> s' of alpha[t][s] + g
    beta[t][s]     = max over u of g(s, u) + beta[t+1][next(s, u)]

and the outputs use the normalized values ``A[s] = alpha[t][s] - alpha[t][0]``
and ``B[s] = beta[t+1][s] - beta[t+1][0]``. For each of the eight branches
``(s, u)`` of step ``t`` with coded bits (c0, c1) and next state ``s'``::

    m0 = A[s] + (c1 == 0 ? a1 : 0) + B[s']     (metric without a0)
    m1 = A[s] + (c0 == 0 ? a0 : 0) + B[s']     (metric without a1)
    m  = A[s] + g + B[s']

    e0 = max(m0 over c0 = 0) - max(m0 over c0 = 1)
    e1 = max(m1 over c1 = 0) - max(m1 over c1 = 1)
    L  = max(m over u = 0)  - max(m over u = 1)

The written extrinsic values are ``sat15(scale(e0))`` and ``sat15(scale(e1))``
for the sent bits only. The decision is ``u = 1`` when ``L < 0``, else 0.

The start metrics are (0, -64, -64, -64) at ``t = 0`` and all 0 at the start
of every other outer segment. ``beta`` starts at all 0 at the end of every
window.

.. list-table::
   :header-rows: 1

   * - value
     - range
     - width
   * - g
     - -30 .. 30
     - 6 bits
   * - G, two-step branch metric
     - -60 .. 60
     - 7 bits
   * - alpha, beta (in the recursion)
     - grow without bound, differences at most 94
     - 9 bits, modulo 512
   * - A, B
     - -94 .. 94 (A), -60 .. 60 (B)
     - 8 bits
   * - m0, m1, m
     - -218 .. 218
     - 10 bits
   * - e0, e1, L
     - -436 .. 436
     - 10 bits

Any state can be reached from any other in two steps, so the spread of the
state metrics after two steps is at most twice the spread of one step's branch
metrics, 2 x 30 = 60. The start value -64 adds at most 34 more in the first
step (94). The recursions work modulo 512 and compare by the sign of the
9-bit difference, which is exact while the compared values lie within 255 of
each other. The modulo arithmetic is the recursion's normalization, so the
loop holds no subtraction. The outputs are formed from exact 10-bit sums.

Two outer steps a cycle
~~~~~~~~~~~~~~~~~~~~~~~

At one outer step a cycle a rate 7/8 frame would need 3,072 + 2,688 cycles an
iteration before overhead, far over the limit of 36,450/8 + 300 = 4,856. The
outer engine therefore takes two trellis steps in every cycle:

- The forward and backward recursions are radix-4. Each new metric is the
  largest of four candidates ``alpha[t][s] + G[s, s'']``, where ``G`` is the
  sum of the two branch metrics on the one path from ``s`` to ``s''``. The
  results equal two radix-2 steps exactly, because the metrics are exact
  integers modulo 512.
- The loop is folded. The differences of the two-step metrics are formed in
  the cycle before, and each of the six pairwise compares of a new metric is
  the sign of one three-operand sum (``alpha[s1] - alpha[s2]`` plus a ``G``
  difference), 24 signs a recursion, followed by a 4:1 select of
  ``alpha[s] + G``. An add followed by a compare would put two carry chains
  in series, about 9.2 ns at the slow corner before wires.
- The candidates of one compare lie within 64 + 60 = 124 of each other (the
  start spread and a two-step metric difference), well inside the 255 that
  the modulo compare allows.
- The metrics of the odd step between two loop updates are formed outside
  the loop from the even step and the a-priori values, for the outputs only.
- The extrinsic values and decisions of both steps are computed in every
  cycle.

The outer engine at the slow corner, with scan, OCV and the 0.3 ns
uncertainty, must close its loop at 10 ns with margin at placement.

Windows
~~~~~~~

Both engines work on windows of ``W = 32`` steps along their segment. The
inner engine takes one step a cycle, and the outer engine one step pair a
cycle, so an outer window takes 16 cycles. The forward recursion runs over
the whole segment in step order. The backward recursion of window ``k``
starts from 0 (all metrics equal) at the window's last step and runs down to
its first step, and the outputs of window ``k`` come from that backward run.
``alpha`` is never reset inside a segment.

The outputs of a window are thus independent of the windows after it, and the
results are the same whatever the lane's pipeline timing. The design rules
make every inner and outer segment a whole number of windows.

Iterations
~~~~~~~~~~

An iteration is an inner pass over all inner positions followed by an outer
pass over all outer steps. In the first inner pass of a frame every a-priori
value is taken as 0. The inner pass writes its values to the positions it
reads, and the outer pass reads them as its a-priori values and writes its
own extrinsic values back for the next inner pass. The iteration limit ``L``
(1 to 8) sets the number of iterations. The last outer pass writes decisions
instead of extrinsic values. Every frame runs exactly ``L`` iterations.

Memory map
----------

Channel banks
~~~~~~~~~~~~~

CB0 to CB5 hold the channel values of one frame in arrival order, eight
4-bit values per word (value ``v`` in bits ``4*(v%8)+3 : 4*(v%8)`` of word
``v/8``). Word ``w`` is in bank ``w / 512`` at address ``w % 512``. The loader
writes them through port A during the load, and ``fec_chan_rd`` reads them
through port A during the inner passes. Port B is unused, and the sky130
wrapper ties its clock low (``port.rst``).

Lane ``l`` needs the channel values of its inner segment without the pruned
positions. They start at value ``s[l] = l*Q - (p[0] + ... + p[l-1])`` and are
used one per non-null step. ``fec_chan_rd`` reads one channel word in each
cycle, for lane ``cycle % 8``, into a two-word buffer in each lane.

Extrinsic banks
~~~~~~~~~~~~~~~

XB0 to XB7 hold one 5-bit value for each array position, that is for each
sent outer bit, six values per word. Word bits ``5*j+4 : 5*j`` hold column
``6*m + j`` of a tile row for ``j = 0 .. 5``. Tile (i, j) lives in bank
``(i + j) % 8``. Inside a bank, the tile of row tile ``i`` starts at address
``i * TR * TC/6``, and position (r, c) of the tile is at::

    address = i*TR*TC/6 + (r % TR)*TC/6 + (c % TC)/6
    slot    = (c % TC) % 6

A bank holds at most ``8 * TR * TC/6 = R*C/48 <= 512`` words.

In the inner pass, lane ``l`` owns column tile ``l`` and walks it column by
column, each column from row 0 to row R-1. In the outer pass, lane ``l`` owns
row tile ``l`` and walks it row by row, one word after another. A word holds
six consecutive sent bits, which are three steps at rate 1/2 and a varying
number of steps at the higher rates. Every outer segment starts at step 0 of
the pattern, so every lane meets the same sequence of sent bits and reads
its words in the same cycles at the same column offset.

In lockstep all lanes sit at the same row (inner) or the same column offset
(outer), so lane ``l`` reaches bank ``(i + l) % 8`` or ``(l + j) % 8`` with the
same ``i`` or ``j`` for all lanes, and the eight lanes hit eight different
banks in every cycle. The crossbar is a rotation by that ``i`` or ``j``, and
every bank sees the same address in the inner pass and the same offset above
its tile base in the outer pass.

Reads use port B and writes use port A. In the inner pass a word's six values
belong to six columns that the lane visits R steps apart, so each inner step
is a read-modify-write of one slot. In the outer pass each word is read once
and, except in the last pass, written whole once.

Outer words in the lane
~~~~~~~~~~~~~~~~~~~~~~~

The lane's outer input keeps the rest of the last word read and takes each
cycle's values from it and, when needed, from the word just read. In every
cycle it takes the values of the next two steps, two or one per step as the
pattern says, and gives each punctured bit the a-priori value 0. A word is
read in the cycle whose step pair needs values beyond the kept word, so a
lane reads at most one word a cycle. Lanes take the same number of values in
every cycle, so they cross word boundaries together.

On output the lane packs the extrinsic values of the sent bits only, six to a
word in the order they were read, and writes each word to the address it came
from. The backward run goes down from the top pair of a window (its last two
steps) to the bottom pair (its first two), so a word is complete when its
slot 0 is written. A word that holds the top of window ``k`` and the bottom
of window ``k+1`` is started by the top pair of window ``k`` and finished by
the bottom pair of window ``k+1``, which also completes the word above it. For example, steps 33 and 32 at rate 1/2 finish words 11
and 10, both in one bank. The lane keeps the part of such a word in a holding
register and writes the finished word in the cycle after that pair, which
carries no other write of the lane. An RTL assertion checks this in every
run.

Decision words
~~~~~~~~~~~~~~

In the last outer pass, lane ``l`` packs the 32 decisions of each window into
one 32-bit word, the decision of step ``32*k + b`` of its segment in bit
``b``. It writes the word in the cycle after the window's bottom pair, in
place of the extrinsic word that holds the first sent bit of the window's
first step. That word has been read by then and is never read again in the
pass. The last pass writes no extrinsic values. A lane has ``K/256``
decision words, and word ``k`` of lane ``l`` leaves as output word
``l*K/256 + k``.

The output packer reads the decision words through port B. It takes window
``k`` of all eight lanes, lane 0 first, once the lanes have written it, and
reads only in the cycles in which the lanes read nothing.

The first inner pass of the next frame starts only after the packer has read
the last decision word of the frame before, however long the frame store holds
``fs_ready`` low.

Bandwidth and the packer's slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane takes at most four values a cycle in the outer pass, which is two
words in three cycles at rate 1/2 and fewer at the higher rates. The reads
follow the lanes' shared walk, so in every cycle either all lanes read or
none does. The packer gets one cycle in three at rate 1/2, more at the higher
rates, and every cycle after the pass. The inner pass reads in every cycle.

An outer pass reads ``Q/6`` words a lane in ``K/16`` cycles. In the last pass
of format 7 the lanes read in 512 of the 768 step cycles, and format 11
reads in 512 of 1,344.

Read-modify-write bound
~~~~~~~~~~~~~~~~~~~~~~~

In the inner pass the value written for position ``q`` leaves the lane at most
``2*W - 1 + D`` cycles after its word arrived, where D is the lane's pipeline
depth, and it reaches the bank two cycles later. The same word is next read
for position ``q + R`` exactly R cycles after the read for ``q``, and its
address reaches the SRAM two cycles after issue. The write must reach the SRAM
before that read, so::

    R > 2*W - 1 + D + 4  =  67 + D

The RTL keeps D at most 20, so every format needs R >= 88, which the table
meets. An RTL assertion checks in every run that no word is read while a write
to it is pending.

Memory read path
~~~~~~~~~~~~~~~~

Every bank read takes four cycles from the issuing register to the user's data
register:

1. issuing register to the bank-side input register beside the SRAM,
2. the SRAM latches the address on the rising edge, and data appears after
   the falling edge,
3. the bank-side read register captures the data on the next rising edge,
4. crossbar return to the lane's or the packer's input register.

The half cycle after the falling edge covers only the short wire from the
SRAM pins to its read register. The SRAM has a typical-only timing model, so
every SRAM timing figure here is an estimate.

Writes take two cycles: the lane's output register to the bank-side input
register, then the SRAM write.

Throughput
----------

Format 11 has the most cycles a frame of the decoded formats.

.. list-table:: Cycles of format 11 (128 x 192, rate 7/8, eight iterations)
   :header-rows: 1

   * - step
     - cycles
   * - descriptor, 8 beats
     - 8
   * - load, 24,300 values at 8 a beat
     - 3,038
   * - inner pass, 24,576 / 8 steps + window, pipeline and prefetch
     - 3,072 + 32 + D + 8 = 3,132
   * - outer pass, 21,504 / 8 steps at two a cycle + window and pipeline
     - 1,344 + 32 + D = 1,396
   * - one iteration, with D = 20
     - 4,528 (limit 36,450 / 8 + 300 = 4,856)
   * - eight iterations
     - 36,224
   * - output tail after the last pass
     - 12
   * - frame, first beat to last output word
     - 39,282 (limit 42,000)

For every format an iteration is ``Q + 60`` cycles of inner pass and
``K/16 + 52`` of outer pass, and a frame adds the ``8 + N/8`` beats (rounded
up) of descriptor and load and the output tail. For the tail we assume that
the packer reads one decision word in each free cycle of the last outer pass
and the rest after it at one a cycle, with four more cycles for the read
path. The last window of every lane
ends with the pass, so at least eight words are left. Format 7 leaves 128 of
its 384 words and a tail of 132 cycles. From rate 2/3 on only the last eight
words are left, 12 cycles. Every decoded format keeps 4,856 cycles an
iteration and 42,000 a frame by this estimate, as the format table shows.

The descriptor decision is serial, eight cycles for each of the 27 formats.
It is registered 223 ``dec_clk`` edges after the edge that accepts the
frame's eighth beat: one edge shifts that beat in and starts the correlator,
216 edges correlate, three more fill the beat-sum pipeline, and one edge each
registers the last score, the largest score and the decision. With the eight
beats back to back, as ``dmd_valid`` held high gives them, the decision edge
is the 230th after the edge that accepts the first beat. That is far less
than the 2,025 beats of the shortest frame, so the format is known before
the loader reaches the end of any frame. The decision edge is also the only
edge at which the decoder reads ``ITER_LIMIT``, ``OVERRIDE`` and
``DESC_THRESHOLD`` for the frame (see "Settings copy"). The testbench prints ``FIGURE frame_cycles N`` for format 11 with
``dmd_valid`` and ``fs_ready`` held high, and that run carries the sustained
workload.

Frame handling
--------------

- The beat with ``dmd_sof`` high is descriptor beat 0. Beats 0 to 7 carry the
  descriptor and the data starts at beat 8.
- The descriptor decision is the format ``f`` of the largest correlation
  ``S[f] = sum over i of (d_f[i] ? -v[i] : v[i])``, the lowest ``f`` on a tie.
  If the largest ``S[f]`` is below the acceptance bound the descriptor is
  corrupt, and the frame is counted as a descriptor error and dropped. The
  bound is 384 in release 1.1. Since release 1.2 it is ``DESC_THRESHOLD``
  (unsigned, 0 to 4,095, reset 384), and a largest ``S[f]`` equal to it is
  accepted. Since ``S[f]`` lies between -2,048 and 2,048, a bound of 0
  accepts every descriptor whose best correlation is not negative, and any
  bound above 2,048 rejects every descriptor.
- With the override enabled, its format replaces the decision, whatever the
  correlation gave, so the frame is never a descriptor error.
- A frame of a format that is not decoded is counted as dropped.
- An accepted ``dmd_sof`` always starts a new frame. A frame that it cuts in
  its descriptor or load is discarded and counted as a partial frame, unless
  its decision makes it a dropped frame or a descriptor error.
- Beats after the frame's last data beat are accepted and dropped until the
  next ``dmd_sof``.
- The iteration limit, the override and the acceptance bound are sampled at
  the frame's descriptor decision.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``dec_clk``
     - ``dec_clk``, northwest corner
     - 10 ns (func), 40 ns (shift)
     - decoder
   * - ``hclk``
     - ``hclk``, south edge
     - 25 ns (func), 40 ns (shift)
     - AHB slave and registers

Timing is closed at these periods. The block supports ``hclk`` periods from
0.5 to 32 ``dec_clk`` periods, and not below 25 ns. The upper end is set by
the first-frame condition below, and the unit bench of the settings copy
checks its figures from 0.5 to 40.

The clocks are asynchronous. ``dec_rst_n`` is asserted asynchronously and
released through a two-stage synchronizer in the ``dec_clk`` domain.
``hresetn`` is the bus reset, released synchronously to ``hclk`` by the bus's
reset controller, and it resets the AHB slave directly so that a transfer in
the first cycle after release is seen. Its recovery and removal are timed as an
input of the ``hclk`` domain.

Each reset must also last long enough for the copies' other side to react
to it, as derived below. ``dec_rst_n`` is held low for at least 4 ``dec_clk``
cycles and 2 ``hclk`` cycles, and ``hresetn`` for at least 4 ``hclk`` cycles
and 4 ``dec_clk`` cycles.

With ``test_mode`` high the synchronized decoder reset follows its pin, so
shifted data never resets a chain. Both reset pins are held inactive in shift.

Modes are ``func`` and ``shift``. Full scan covers both domains in 16 chains,
each within one domain. Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` behind
``fec_clock_gate``, with ``scan_en`` on the test enable: one for each lane, one
for the loader and descriptor, one for the output packer and one for the
register file. The lane gates are open from the start of a frame's first pass
until its last outer pass has drained, and closed between frames and while
the decoder is in reset.

Copies between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Two four-phase handshakes with a held word carry values between the
domains, and both run continuously. A two-stage synchronizer passes a level
on the second edge of its clock after the level changes, and we allow one
more edge for a first stage that resolves late. ``Td`` is the ``dec_clk``
period, ``Th`` the ``hclk`` period and ``tlow`` the time that ``dec_rst_n``
was low. The interface gives the figures with one late edge at each
synchronizer, and the zero-delay figures are those that a simulation
reaches at most.

Both copies load the held word on one edge of its source clock and offer it
on the next, and neither loads while its word is offered. The source
registers have an asynchronous reset, so a load on an edge that the reset
reaches can hold a mix of old and cleared bits. The same reset holds the
offer low on the next edge and sets ``taken``, which only stops further
loads, and after the reset a new word is loaded before any offer. A mixed
word is therefore never offered.

Settings copy
^^^^^^^^^^^^^

``ITER_LIMIT``, ``OVERRIDE`` and ``DESC_THRESHOLD`` reach the decoder through
``u_regs.u_cfg_cross``. The decoder raises its request. The bus side sees
it, loads ``held`` on the next edge and raises the acknowledge on the edge
after. The decoder sees the acknowledge, takes ``held`` on the next edge and
drops the request, and the bus side drops the acknowledge on the edge after
it sees the request low. The steps take:

.. list-table::
   :header-rows: 1

   * - step
     - zero-delay simulation
     - with one late edge a synchronizer
   * - release of the decoder reset synchronizer
     - 2 Td
     - 3 Td
   * - acknowledge seen low by the decoder
     - 2 Td
     - 3 Td
   * - request raised
     - 1 Td
     - 1 Td
   * - request seen by the bus side
     - 2 Th
     - 3 Th
   * - ``held`` loaded
     - 1 Th
     - 1 Th
   * - acknowledge raised
     - 1 Th
     - 1 Th
   * - acknowledge seen high, ``held`` taken and request dropped
     - 3 Td
     - 4 Td
   * - request seen low, acknowledge dropped
     - 3 Th
     - 4 Th

After a register write the worst case is a write on the edge that loads
``held``. The transfer under way then carries the old values and the next
one the new, 9 Td + 8 Th after the write in a zero-delay simulation and
12 Td + 10 Th with a late edge. The interface gives the latter as the
settings copy latency, 370 ns at 10 ns and 25 ns.

After ``dec_rst_n`` rises alone the decoder's copy holds the reset values
(8 iterations, no override, 384) until it takes the registers. The reset
clears the request at once, so the acknowledge falls at most 3 Th after
``dec_rst_n`` falls (4 Th with a late edge). The copy takes the registers
at most

    Tcopy = max(3 Td, 4 Th - tlow) + 8 Td + 5 Th

after ``dec_rst_n`` rises, and at most max(2 Td, 3 Th - tlow) + 6 Td + 4 Th
in a zero-delay simulation. ``dec_rst_n`` must last 2 Th so that the bus
side sees the request fall. A shorter reset can leave the bus side
offering a word loaded before the reset, which the decoder then takes.

While ``hresetn`` is low the bus side holds the acknowledge low, so no
transfer completes and the decoder keeps the values it holds, the reset
values if the decoder was reset in that time. The decoder's request is
raised at most 3 Td after ``hresetn`` falls (4 Td with a late edge), because
the decoder takes any word already offered or sees the acknowledge fall.
With ``hresetn`` held for 4 Td the request is therefore high when ``hresetn``
rises, and the reset values of the registers reach the decoder within
3 Td + 4 Th (4 Td + 5 Th with a late edge). If ``dec_rst_n`` rose ``gap``
before ``hresetn``, the decoder raises its request at most 5 Td after that
rise (7 Td with a late edge), and the word arrives within
max(0, 5 Td - gap) + 3 Td + 4 Th (max(0, 7 Td - gap) + 4 Td + 5 Th).

A frame offered in the first cycle after ``dec_rst_n`` rises is accepted at
the earliest on the fourth ``dec_clk`` edge after the rise: two edges release
the reset synchronizer and one raises ``dmd_ready``. At the fastest beat rate
its decision is then registered on the 234th edge, at least 233 Td after the
rise, and the copy must be taken on an earlier edge. The frame is therefore
judged with the programmed values when

    max(3 Td, 4 Th - tlow) + 8 Td + 5 Th <= 232 Td

The shortest reset has ``tlow`` = max(4 Td, 2 Th). For Th of at least 2 Td
this gives 7 Th + 8 Td <= 232 Td, so Th <= 32 Td. For Th below 2 Td the left
side is at most 12 Td + 5 Th, which always meets it. At 10 ns and 25 ns the
copy takes at most 255 ns, 26 ``dec_clk`` cycles, against the 232 that the
frame allows. A ``dec_clk`` period of 10 ns needs an ``hclk`` period of at
most 320 ns, and a faster ``dec_clk`` moves that bound down in proportion.

Counter copy
^^^^^^^^^^^^

The four counters and ``LAST_FORMAT`` (73 bits) reach the bus side through
``u_regs.u_count_cross``. The decoder loads ``held`` on the edge after it sees
the acknowledge low and raises its request on the next. The bus side sees
the request, and on the next edge takes ``held`` into the copy and raises the
acknowledge. The decoder sees the acknowledge and drops the request on the
next edge, and the bus side drops the acknowledge on the edge after it sees
the request low. The steps take:

.. list-table::
   :header-rows: 1

   * - step
     - zero-delay simulation
     - with one late edge a synchronizer
   * - ``held`` loaded
     - 1 Td
     - 1 Td
   * - request raised
     - 1 Td
     - 1 Td
   * - request seen by the bus side
     - 2 Th
     - 3 Th
   * - copy taken, acknowledge raised
     - 1 Th
     - 1 Th
   * - acknowledge seen high, request dropped
     - 3 Td
     - 4 Td
   * - request seen low, acknowledge dropped
     - 3 Th
     - 4 Th
   * - acknowledge seen low by the decoder
     - 2 Td
     - 3 Td

A loop takes 7 Td + 6 Th (9 Td + 8 Th with a late edge). A count that
changes on the edge that loads ``held`` misses that snapshot. The next load
comes one loop later and reaches the copy 1 Td + 3 Th after it, so the
change reaches the copy within 8 Td + 9 Th in a zero-delay simulation. On
its way it passes three synchronizers on the bus side and two on the
decoder side, which gives 10 Td + 12 Th with a late edge. The interface
gives that as the counter copy latency, 400 ns at 10 ns and 25 ns. The
status bit follows one ``hclk`` cycle after the copy changes and ``irq`` one
cycle later.

The decoder reset clears the request and sets ``taken`` and the
acknowledge synchronizer, so nothing is loaded until the decoder sees the
bus side's acknowledge low. A take that the bus side has already started
completes within 2 Th of the fall of ``dec_rst_n``, with a snapshot from
before the reset, and ``dec_rst_n`` lasts at least that long so that the
next load comes after it. The restarted counts reach the copy at most
max(3 Td, 4 Th - tlow) + 5 Td + 4 Th after ``dec_rst_n`` rises
(max(2 Td, 3 Th - tlow) + 4 Td + 3 Th in a zero-delay simulation), within
the copy latency.

The bus reset clears the copy and sets the acknowledge. The decoder sees it
within 3 Td with a late edge, drops its request on the next edge and loads
nothing while the acknowledge stays high. The request must be low before the
bus side's request synchronizer samples it on the first edge after ``hresetn``
rises, or the bus side takes the snapshot loaded before the reset and the copy
changes twice. This sets the 4 ``dec_clk`` cycles of ``hresetn``. The bus side
drops the acknowledge on the first edge after the rise, and the current counts
reach the copy within 4 Td + 4 Th of the rise (5 Td + 5 Th with a late edge),
within the copy latency. Until then a counter reads 0.

Size
----

The figures in this section are those of the design before the outer-rate
change, whose outer engine took one step a cycle and whose formats all had
rate 1/2. With eight lanes, the top of the ``LANES`` range, synthesis at the
slow corner gave 57,754 cells, 25,464 of them registers, and 0.908 mm2 of
standard cells (``runs/01_first_synthesis.rst``). The plan's first estimate
of about 90,000 cells assumed a ping-pong window buffer of 64 entries and an
address walk in every lane, and a 32-entry buffer and one shared walk brought
a lane to 7,062 cells. That design came to about 58,000 synthesized cells,
and about 87,000 placed cells with the port, repair and tree buffers.
Nothing is added to reach the earlier figure.

The changed design synthesizes to 88,626 cells, 25,534 of them registers,
and 1.129 mm2 of standard cells, with 134,606 placed cells in the routed
layout (``runs/07_outer_rates_closure.rst``). A lane takes about 11,000
cells, of which the outer engine is about 52,500 um2 in area-only synthesis
against 30,600 um2 for the one-step engine. The first two-step RTL came to
1.450 mm2, which needed 70% starting utilization in a 7 mm2 outline; it
keeps only the even step's metrics in the window buffer, three-stage output
chains and 9-bit recursions. The outline for 55% starting utilization with
scan is 2,880 x 2,413.6 um (6.95 mm2), derived in ``floorplan.rst``.

Floorplan, clock tree and power grid
------------------------------------

The outline, the macro places and orientations, the channels and keep-outs,
the pin edges and the power grid with its strap widths derived from the 3%
IR budget are in ``floorplan.rst``. The ``dec_clk`` tree is built from the
northwest pin into the center band, with the SRAM clock pins on the leaves
beside their bank registers. Its targets are an insertion of at most 4.5 ns
and a skew of at most 0.6 ns at the slow corner, and the port registers must
sit within 2% of the period of the mean arrival, because the port budgets
count from it. The tree, its check and the routed figures are in
``floorplan.rst``.

Releases
--------

Release 1.3 is laid out anew from the RTL, and ``make signoff`` signs off
that one layout.

- ``rtl/`` holds release 1.2's programmable acceptance bound
  (``DESC_THRESHOLD``, see "Frame handling"), which release 1.2 added as an
  ECO, and the testbench and unit benches test it directly.
- Both copies load their held word on one edge and offer it on the next, and
  the counter copy's bus side resets its acknowledge high ("Copies between the
  clocks").
- The outer engine's checks are disabled while the decoder is in reset and
  the metric range check skips the pass start edge. The engine and lane take
  the decoder reset for the checks alone, and the synthesized netlist does
  not change.
- Each lane's clock gate is placed at the centre of its registers before the
  clock tree is built (``floorplan.rst``).

Earlier releases stand at their commits: release 1.1 at 385d218, release 1.2
at f92b459 and release 1.2.1 at 3e1a003. Release 1.2 was release 1.1's routed
database with the threshold ECO. Its patches, script and configuration
(``eco/``, ``flow/threshold_eco.tcl``, ``flow/threshold_eco.mk``,
``tools/eco.mk``, ``signoff/kanab_fec_eco.toml`` and
``signoff/kanab_fec_eco_frozen.toml``) stay in the tree, outside the build
and CI, and run at 3e1a003 (``runs/12`` to ``runs/14``).
