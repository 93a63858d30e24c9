Kanab-FEC verification
======================

Test cases
----------

The reference model in ``model/kanab_model.py`` computes every output bit of
the decoder as ``plan.rst`` defines it, with exact integer metrics. The outer
recursion is modelled on unbounded integers. A scalar copy of the decoder in
``model/test_model.py`` runs the same frames with the 10-bit modulo
arithmetic of the hardware and gives identical values, and every run of the
model asserts the bounds of the plan's width tables. ``model/make_cases.py``
writes the test cases into ``tests/cases/`` from fixed seeds, so the files
are the same on every run.

We run the model and its checks with:

.. code-block:: sh

   python3 model/test_model.py          # self-checks of the model
   python3 model/make_cases.py          # writes tests/cases/
   python3 model/make_cases.py --check  # compares tests/cases/ with a fresh run
   python3 model/check_formats.py       # design rules of the format table

A frame of format 3 at eight iterations takes under a second in the model.

Case files
~~~~~~~~~~

Every file is read with ``$readmemh``. Its first line is a comment that names
the generator, and ``index.memh`` carries a comment after each record.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - contents
   * - ``index.memh``
     - 96 bits
     - one record per case in case order, then a record of zeros
   * - ``case_NN_beats.memh``
     - 49 bits
     - one demapper beat per line, ``dmd_sof`` in bit 48 and ``dmd_data`` in
       bits 47:0; the first beat has ``dmd_sof`` set
   * - ``case_NN_words.memh``
     - 32 bits
     - expected ``fs_data`` for iteration limits 1 to 8, one block per limit
       in that order, each block in word order

Word ``w`` of a block leaves with ``fs_addr[9:0] = w``, and the testbench
adds its own count of decoded frames in ``fs_addr[15:10]``. A case that leaves
no output has no words file.

.. list-table:: Index record
   :header-rows: 1

   * - bits
     - field
   * - 95:88
     - case number ``NN``
   * - 87:72
     - number of beats
   * - 71:56
     - output words in each block, 0 when the frame leaves no output
   * - 55:48
     - format that encoded the data, 0 for random data
   * - 47:40
     - override to program before the frame: bit 47 ``ENABLE``, bits 44:40
       ``FORMAT``; 0 leaves the override off
   * - 39:32
     - format with the largest correlation ``S[f]``
   * - 31:16
     - that correlation, two's complement
   * - 15:8
     - format the frame is decoded as, 0 when it is not decoded
   * - 7:0
     - outcome: 0 decoded, 1 dropped (``FRAMES_DROPPED``), 2 corrupt
       descriptor (``DESC_ERRORS``)

Channel
~~~~~~~

Each bit is sent as +1 for a 0 and -1 for a 1, with Gaussian noise of
variance ``1 / (2 Es/N0)`` and ``Es/N0 = Eb/N0 * K/N``. The soft value is
``round(8 * (level + noise))`` saturated to -32 .. 31, so a noiseless bit
gives 8. The descriptor goes through the same channel. The amplitude is set
by the descriptor threshold: a correct descriptor correlates to about 64
times the amplitude, and 384 needs at least 6. The loader then saturates most
channel values at 7. The four unused values of the last 8PSK beat hold random
values, because the block must ignore them.

The seed of case ``NN`` is ``1000 * (NN + 1)`` plus the number of earlier
seeds that missed the case's goal, unless the case names its own seed. Cases marked "clean" below decode without
a bit error at eight iterations and with errors at one iteration. Cases at
moderate noise give four different sets of words at limits 1, 2, 4 and 8, so
a wrong iteration count shows in the output. The index comments give the bit
errors against the sent data at every limit.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - frame
     - Eb/N0 (dB)
     - expected
   * - 00, 01
     - format 11, the sustained workload (back to back, limit 8)
     - 9.5
     - decoded, clean
   * - 02 to 13
     - formats 1 to 12 in turn
     - 4.0 at outer rate 1/2, 5.0 at 2/3, 6.0 at 3/4, 6.5 at 5/6, 7.0 at 7/8
     - decoded, words differ at limits 1, 2, 4, 8
   * - 14
     - 16APSK descriptor (format 13) and 2,025 beats of random data
     - 7.5
     - dropped
   * - 15
     - 64APSK descriptor (format 25) and 3,038 beats of random data
     - 7.5
     - dropped
   * - 16
     - all-zero descriptor on format 1 data
     - 7.5
     - corrupt descriptor
   * - 17
     - descriptor of format 8 on format 7 data, override enabled with format 7
     - 7.5
     - decoded as format 7, clean
   * - 18
     - descriptor with every value at 6, so that ``S[1] = 384``
     - 7.5
     - decoded
   * - 19
     - as case 18 with one value at 5, ``S[1] = 383``
     - 7.5
     - corrupt descriptor
   * - 20
     - descriptor that ties formats 1 and 2 at 512, on format 1 data
     - 7.5
     - decoded as format 1
   * - 21
     - format 1 frame with the override enabled and ``FORMAT`` 0
     - 7.5
     - dropped
   * - 22
     - descriptor with ``S[1] = 496`` and ``S[2] = 464``, on format 1 data
     - 7.5
     - decoded as format 1
   * - 23
     - format 1 frame (seed 1) with 34 channel values replaced, so that a
       decision at limit 3 has ``L = -1`` and rests on lane 3's saturated
       outer values of c0
     - 5.0
     - decoded
   * - 24
     - the frame of case 03 with 17 channel values replaced, so that decisions
       in the last rows of lane 6's first inner window sit next to zero at
       limits 2 and 3
     - 4.0
     - decoded
   * - 25
     - format 1 frame whose lanes 4 to 7 carry the data with the information
       bits at column 92 of rows 16, 44 and 72 inverted
     - noiseless
     - decoded
   * - 26
     - as case 23 for the values of c1, with a decision next to zero (seed
       31, 20 values replaced)
     - 5.0
     - decoded
   * - 27
     - descriptor with ``S[7] = 464`` and ``S[13] = 432``, on format 7 data
     - 7.5
     - decoded as format 7
   * - 28
     - all-zero descriptor on format 1 data, override enabled with format 1
     - 7.5
     - decoded as format 1
   * - 29
     - format 1 frame (seed 50077) with three decisions at limit 2 that rest
       on lane 3's inner backward run
     - 4.5
     - decoded

The moderate-noise cases and the sustained frames cover every puncturing
pattern. Cases 22 to 29 are aimed at details that random frames never reach,
because the decisions of random frames do not depend on them:

- In case 22 the two formats agree at level 15 and two of the places where
  they differ carry 8 towards format 1, so the lower format leads by 32.
  Case 27 does the same at level 14 for format 7 and the dropped format 13.
  Both leading scores (496 and 464) have bit 6 set and the second score is
  within 64 of them, so a compare that lost bit 6 of the stored best would
  pick the later format.
- The replaced values of cases 23, 24 and 26 are listed in
  ``make_cases.py``. We found them by a search with the model, run beside a
  copy of it in which one lane's arithmetic was altered (the outer saturation
  at 14 instead of 15, or a backward recursion that does not start from 0),
  until a decision differed. For case 26 we kept only the values that the
  changed decision needs. The search is not committed, and the expected
  words come from the unaltered model. Formats 1 and 2 keep their shapes and
  their pruned positions under the punctured table, so these frames and
  their words are the same as before it.
- In case 25 the step that starts at column 92 in each of the three rows
  has three of its five coded bits in lane 3 and two in lane 4, and the two
  lanes carry data that differ in that step's information bit. The inner
  passes confirm both with saturated values, so the decision rests on the
  saturation level of lane 3's inner values. The soft values are noiseless
  (Eb/N0 given as 40 dB), because noise would break the saturation.
- Case 29 is an unedited frame. We took it from a search over seeds with a
  copy of the model in which lane 3's inner backward update, for a negative
  a-priori value ``a`` with ``|ch + beta| <= |a|``, gave ``-(ch + beta) - 1``
  instead of ``-(ch + beta)``. That copy changes lane 3's inner values in
  every pass after the first, but no decision of cases 0 to 28 at any limit.
  In case 29 it turns the decisions of steps 232, 234 and 424 of lane 0 at
  limit 2, where ``L = -1``, into 0.

Partial frames, beats after a frame's last data beat, and streams of several
frames are built by the testbench from these files. ``kanab_model.run_stream``
gives the expected results of any such stream.

Known limits of the code
~~~~~~~~~~~~~~~~~~~~~~~~

The backward recursion of both engines starts from 0 at every window end, and
the forward recursion of lanes 1 to 7 starts from 0 at their segment starts.
The first position of each of those inner segments therefore always gets an
extrinsic value of 0. Shapes in which a window can end on a step without
coded bits leave information bits that no window determines; the format table
keeps ``p[l] <= R`` so that no step loses both coded bits, and
``check_formats.py`` counts undetermined bits and fails on any.

The row-column interleaver also gives the concatenated code a distance of 5:
one outer input error in each of two adjacent rows at the same column changes
five channel bits. With the windows, this leaves a few bit errors per format 3
frame at 6 dB, mostly at the last step of a window. The expected words
follow the plan all the same, so the cases test the design as specified.

Pass dump
~~~~~~~~~

For comparison pass by pass, ``python3 model/make_cases.py --dump NN`` writes
the channel banks and the extrinsic banks after every pass of case ``NN``
into ``/var/cache/kanab-fec/model/dump`` (``--dump-dir`` changes it). Each
line holds the bank, the address and the word in hex. After the last pass the
banks hold the last inner pass's values with the decision words in place, and
``case_NN_decisions.txt`` lists each decision word with its output index,
bank and address. ``kanab_model.pass_dump`` returns the same arrays.

Testbench
---------

The top-level testbench ``kanab_fec_tb`` (``tb/kanab_fec_tb.sv``) drives the
block through its ports alone and checks what leaves them against
``interface.rst`` and the model's cases. The protocol assertions sit in
``tb/fec_port_checker.sv``, which is instantiated beside ``dut`` and watches
the same ports. The bench reads ``tests/cases`` with ``$readmemh``, writes no
file, uses no DPI, sets no parameter of ``dut`` and never looks inside it.
It runs from the project's root in Verilator (``--binary --timing``) and in
the simulator, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Clocks, resets and drive
~~~~~~~~~~~~~~~~~~~~~~~~

- ``dec_clk`` takes its period from ``+period_ns`` (10 ns if absent) and
  ``hclk`` runs at 25 ns. The two clocks have no fixed phase.
- ``scan_en`` is always low. ``+test_mode=1`` holds ``test_mode`` high for
  the whole run, so that the decoder reset bypasses its synchronizer.
- Both reset pins fall 1 ns after time 0, so that asynchronous resets see an
  edge in a two-state simulation. The checks are armed once each pin has been
  low for four edges of its clock, because gate-level runs start from random
  states.
- ``dec_rst_n`` is asserted and released between ``dec_clk`` edges.
  ``hresetn`` is asserted and released just after an ``hclk`` edge.
  ``dec_rst_n`` is held for 4 ``dec_clk`` periods (40 ns), which is below its
  minimum of 2 ``hclk`` cycles (50 ns) at the bench's clocks, and ``hresetn``
  for 4 ``hclk`` cycles, its minimum.
- Every input changes 1 ns after the edge that the bench acts on, and the
  outputs are sampled at the edge. Inputs that change on the edge itself race
  the flip-flops behind the clock gates in a zero-delay simulation. In
  Verilator those flip-flops took bus inputs one cycle early.

Checks
~~~~~~

- Every output word is compared with the case's block for the limit that the
  decoder holds. ``fs_addr[15:10]`` must equal the bench's count of decoded
  frames since the last decoder reset, modulo 64. Each word index of a frame
  must come exactly once, and all of a frame's words before any word of the
  next frame. The bench holds its own copy of the format table and checks
  every case file against it (the beats and the K/32 words of each frame).
- A frame at limit 8 during which the bench held ``dmd_valid`` high from the
  first beat to the last and ``fs_ready`` high from the first beat to the
  last word must take at most 42,000 cycles over that span, or the run fails.
  Such a frame is counted and its time reported, whatever the run.
- The four counters are read in quiet states and compared with the bench's
  own counts. ``IRQ_STATUS`` must then hold exactly the bits of the counters
  that changed since its last read, and a second read must return 0. After
  ``hresetn`` alone the bench takes every counter as last read at 0, so the
  bit of each counter that is not 0 must be set.
- ``LAST_FORMAT`` is read after every frame's decision and must hold the
  decided format, with the override applied, and the limit of that frame.
- A value is taken to have crossed 31 ``dec_clk`` plus 7 ``hclk`` cycles
  (485 ns) after it changed. At the bench's clocks that covers both copy
  latencies (370 ns for the settings and 400 ns for the counters) and one
  cycle of each clock for the alignment of the wait. A decision is taken to
  have come 300 cycles after the frame's 1,000th beat, or after its last
  beat in a shorter frame. No frame is decided within a copy latency of a
  register write or a reset, so the limit and override of each frame are
  known.

The port rules hold in every run:

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - ``dmd_ready``
     - low in reset and in the two cycles after release, or with
       ``test_mode`` high low until the first edge after release and high
       after it; after it first rises, high in every cycle except after a
       decoded frame's last data beat, where it must be low in the next cycle
       and stay low for at least ``L*Q + (L-1)*K/16`` cycles (``Q = R*C/8``),
       the shortest time in which the frame's last inner pass can end at one
       inner step and two outer steps a cycle
   * - ``fs_valid``, ``fs_addr``, ``fs_data``
     - ``fs_valid`` low in reset and in the two cycles after release; while
       ``fs_valid`` is high and ``fs_ready`` low, all three hold
   * - ``fs_addr``
     - word index ``fs_addr[9:0]`` below 672; frame number 0 on the first
       word after a decoder reset, then that of the last word taken or the
       next one modulo 64
   * - ``hreadyout``, ``hrdata``
     - high in reset; low in exactly the first data cycle of a read, high in
       the data cycle of a write and after IDLE, BUSY or unselected cycles;
       ``hrdata`` is taken at the end of the read
   * - ``hresp``
     - always 0
   * - ``irq``
     - low while ``IRQ_ENABLE`` is 0; at the end of every read of
       ``IRQ_STATUS`` equal to the OR of the returned bits and ``IRQ_ENABLE``
   * - all control outputs
     - never unknown once the resets have acted

Runs
~~~~

The runs are the ``plusargs`` entries of ``design.json``. Each takes
``+seed=N`` (1 if absent) for its random gaps, stalls and reset times.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - the two sustained format 11 cases back to back at limit 8, with
       ``dmd_valid`` and ``fs_ready`` held high; prints
       ``FIGURE frame_cycles N`` for the first frame, from its first accepted
       beat to its last accepted word; gives the activity for power
   * - ``test=formats``
     - one moderate-noise case of each format 1 to 12, at limits 2, 4, 1, 3,
       5, 6, 7, 8, 8, 8, 2 and 8, with ``CTRL`` written between frames and
       ``fs_ready`` high 90% of the time; the four frames at limit 8 (formats
       8, 9, 10 and 12) run with both ports held high; then cases 23 to 26 and
       29 at limits 3, 3, 4, 3 and 2
   * - ``test=frames``
     - beats before the first ``dmd_sof`` and after frames; dropped formats
       13 and 27 and the model's 16APSK and 64APSK frames between decoded
       ones; corrupt descriptors (the model's two and one at amplitude 5); a
       correlation of exactly 384 on format 14; ties of 13 and 22, 14 and
       19, and the model's tie of 1 and 2; formats 1 and 2 within 32 (case
       22), and formats 7 and 13 (case 27); ``FORMAT`` without ``ENABLE``;
       the override case and overrides to 0, 13 (on a format 12 descriptor),
       28 and 31; an override on an all-zero descriptor (case 28); frames cut
       by ``dmd_sof`` after 3, 1, 40 and 1,300 beats, in the descriptor and
       before and after the decision; then 66 format 1 frames back to back,
       so that the frame number in ``fs_addr[15:10]`` wraps at 64
   * - ``test=stalls``
     - random input gaps and ``fs_ready`` on a format 11 frame; then
       ``fs_ready`` low from the 10th word of a format 4 frame until the next
       frame (format 6) has loaded and ``Q + 1,000`` cycles more, and again
       from before the format 6 frame's first word while a format 3 frame
       loads
   * - ``test=bus``
     - reset values; unmapped and byte addresses; ``CTRL`` written with 0 to
       15; unused bits; writes to read-only and unmapped addresses; 400
       random back-to-back reads, writes, IDLE, BUSY and unselected cycles
       with random ``haddr[1:0]``, ``hsize``, ``hburst``, ``hprot`` and
       ``hmastlock``, checked against a register model; a transfer held three
       cycles by ``hready``; ``irq`` against ``IRQ_ENABLE`` writes and
       ``IRQ_STATUS`` reads; 14 dropped and corrupt frames under back-to-back
       reads of ``IRQ_STATUS``, each event to be returned exactly once
   * - ``test=dec_reset``
     - ``dec_rst_n`` at three random points of two-frame traffic (formats 1
       and 5) with gaps and stalls, the next frame offered from before the
       release; then in a quiet state with three counters not 0. Once a
       frame has been judged with the copy that followed the quiet reset,
       writes of ``ITER_LIMIT`` (2), ``OVERRIDE`` (format 13) and
       ``DESC_THRESHOLD`` (1,985) must each take effect on the next frame,
       offered after the bench's copy allowance. The run with seed 3 has
       ``test_mode`` high
   * - ``test=bus_reset``
     - a dropped frame, then ``hresetn`` during a format 1 load with a write on
       the first edge after the release, and in a read's wait state during
       the output of a format 6 frame. ``irq`` and ``IRQ_STATUS`` are checked
       after the output, when ``DROPPED`` can only come from the copy's return
       to its count, and again after ``hresetn`` in a quiet state. The decoder
       takes the reset values after the copy latency. At the end, counts
       made before and during a 5.3 us bus reset (frames cut in their
       descriptors and dropped formats 14 and 23) are read back to back from
       the first edge after it: ``PARTIAL_FRAMES`` must read 0 and then 16,
       ``LAST_FORMAT`` 0 and then 0x817, and each ``IRQ_STATUS`` bit must be
       set once
   * - ``test=both_resets``
     - both resets together at two random points, each for its minimum time,
       with a write on the first ``hclk`` edge and a frame offered at once
   * - ``test=sweep_dec``
     - ``dec_rst_n`` in each of the 48 cycles after an ``OVERRIDE`` write, and
       in every second cycle of the 64 around the time a count reaches the
       bus, each followed by a count that must cross
   * - ``test=sweep_bus``
     - ``hresetn`` in each of the 20 ``hclk`` cycles after an ``OVERRIDE``
       write, and every third ``dec_clk`` cycle around a count's crossing

Not covered: the wrap of the counters at 65,536, which needs that many
frames, and scan shift (``scan_en`` high), which has its own simulation. The
bench sends at least 60 beats and waits 300 cycles after a dropped or
corrupt descriptor before the next ``dmd_sof``, so it never cuts such a frame
before its decision. The loader's unit bench does.

Figures
~~~~~~~

The workload run measures ``frame_cycles`` on format 11 (128 x 192, outer
rate 7/8), the decoded format with the most cycles a frame in the cycle
estimate of ``model/check_formats.py``. Its outer pass is the longest, and
it has the most output words (672). The formats run times formats 8, 9, 10
and 12 at limit 8 under the same conditions. We ran
``signoff run signoff/kanab_fec.toml --only lock,design,bench,coverage,mutants``
at commit 2401a53, whose RTL is that of ed05c2a. Every run passed and
``bench_frame_cycles`` was 39,189. The twelve runs also passed in the
simulator at that commit.

.. list-table:: Frames at eight iterations with both ports held high
   :header-rows: 1

   * - format
     - R x C, outer rate
     - run
     - cycles, first beat to last word
     - model estimate
   * - 11
     - 128 x 192, 7/8
     - ``workload`` (both frames)
     - 39,189
     - 39,282
   * - 10
     - 256 x 96, 5/6
     - ``formats``
     - 38,677
     - 38,770
   * - 9
     - 128 x 192, 3/4
     - ``formats``
     - 37,653
     - 37,746
   * - 8
     - 256 x 96, 2/3
     - ``formats``
     - 36,629
     - 36,722
   * - 12
     - 512 x 48, 2/3
     - ``formats``
     - 36,629
     - 36,722

Every measured frame is 93 cycles under the estimate and leaves at least
2,811 cycles of the 42,000-cycle limit. Formats 1 to 7 were not run at limit
8 with both ports held high, so their frame time is not measured. The model
puts them between 24,141 (formats 1 and 2) and 34,794 (format 7).

The twelve runs took 9.5 s of simulation together in Verilator, of which
3.8 s were the ``formats`` run and 2.7 s the ``frames`` run.

Unit benches
------------

The benches in ``tb/unit`` drive one unit through its own ports and check
what the top-level testbench can't reach from the block's pins. ``make unit``
runs the eight of them on ``rtl/``, each with a target of its own and a CI
step. A run passes only if the simulator exits 0, the bench prints its pass
line and no error line appears. ``make unit-bad`` runs each bench on a copy
of one RTL file with a one-line edit (14 edits), and every one of them must
fail with its expected message. None of the benches only repeats the
top-level bench, so none was dropped.

.. list-table::
   :header-rows: 1

   * - bench
     - checks beyond the top-level bench
     - figures, seed 1
   * - ``fec_descriptor_tb``
     - 347 random, clean, tied and extreme descriptors and overrides 0 to 31
       against the correlation formula, and thresholds at and one above the
       best score, 0, 2,016, 2,017, 2,048 and 4,095, and a change during the
       correlation
     - decision 222 cycles after the eighth beat (587 trials)
   * - ``fec_regs_tb``
     - the decoder's copies in every cycle for mixed values, copy latencies
       against the interface's figures, resets at 48 offsets, each
       ``DESC_THRESHOLD`` bit, saturation and the copy while the bus is held
       in reset
     - settings copy 255.8 ns (370 ns), counter copy 299.2 ns (400 ns)
   * - ``fec_regs_reset_tb``
     - both copies under resets that meet a clock edge: the source registers
       driven unknown for 0.2 ns either side of the edge (or settled at
       random), the crossing's own reset arriving after it, and an edge of
       the other clock in between in the counter races and in two of three
       settings races. 1,000 settings races, 2,000 counter races, 300 resets
       in traffic at the minimum length or up to twice it, each reset alone
       and both together with an access in the first cycle after, and the
       counts across a long bus reset read back to back. The decoder's
       settings must never be unknown, mixed or changed while ``hresetn`` is
       low, every count read must be one the decoder held within the copy
       latency, and each status bit must be set once
     - settings 128.9 ns after ``hresetn`` (165 ns), 237.4 ns after a write
       (370 ns), 170.0 ns after ``dec_rst_n`` (255 ns); counter copy
       324.2 ns (400 ns), counts back 149.0 ns after ``hresetn`` (400 ns),
       all at 10 ns and 25 ns
   * - ``fec_power_up_tb``
     - the outer engine's checks from a chosen unreset state (valid bits set,
       metrics out of range) across a stray lane clock edge in reset and
       the first pass start
     - two edits, one for each half of the checks' qualification, fail
   * - ``fec_loader_tb``
     - channel words bit for bit after saturation, the ``dmd_ready`` rules,
       cuts while a decision is pending
     - 18 frames taken, 10% of cycles gated
   * - ``fec_out_packer_tb``
     - reads only in their slots and after their window, every format under
       random slots and stalls
     - 97 frames
   * - ``fec_core_tb``
     - the extrinsic banks after every pass against the model, outer passes
       on random saturated a-priori values
     - frame cycles 5,563 (format 2, limit 2) to 36,135 (format 11, limit 8)
   * - ``fec_cfg_cross_tb``
     - the settings copy behind the decoder reset synchronizer, at random
       periods (``Th/Td`` from 0.5 to 40) and phases, against the plan's
       zero-delay bounds: 9 Td + 8 Th after a write, max(2 Td, 3 Th - tlow)
       + 6 Td + 4 Th after ``dec_rst_n`` (held for at least 4 Td and 2 Th),
       and with the bus held in reset the reset values until ``hresetn``
       rises and a value written in the first cycle after it within
       max(0, 5 Td - g) + 3 Td + 4 Th, where g is the time from the rise of
       ``dec_rst_n`` to that of ``hresetn``
     - 21,000 trials with the bus running and 5,000 with it held in reset,
       every one within its bound; 174.1 ns at 10 ns and 25 ns (185 ns at
       the shortest reset), the worst 197.2 Td at ``Th/Td`` = 39

The figures are those of the benches as committed at 4c3d8f3. ``make unit``
takes about 12 s. The core bench's cases are written from the model into
``build/unit`` on each run.

No committed bench checks the counter copy at clock periods other than 10 ns
and 25 ns. We checked it at 89e11ff in a simulation of the copy alone, at
random periods (``Th/Td`` from 0.5 to 40) and phases, which is not
committed. Over 1,500 trials a count reached the copy within 0.973 of
8 Td + 9 Th, the counts returned within 0.998 of 4 Td + 4 Th after
``hresetn`` rose and within 0.996 of max(2 Td, 3 Th - tlow) + 4 Td + 3 Th
after ``dec_rst_n`` rose, each reset held for its minimum or up to three
cycles more. With ``hresetn`` held for only 2 ``dec_clk`` cycles and
``Th/Td`` from 0.5 to 0.75, the counter copy's bus side took a snapshot from
before the reset in 12 of 400 trials, and in none with 3 ``dec_clk``
cycles, which is why the minimum is 4.

Coverage
--------

``signoff run signoff/kanab_fec.toml --only lock,design,coverage`` measures
line and branch coverage over all twelve runs. At commit 2401a53 every line
(1,364) and every branch (507) of the RTL is reached. One point is excluded
in ``signoff/kanab_fec.toml``: the ``default`` arm of the loader's state
machine, because its state register never holds the eighth code.

Mutants
-------

``signoff run signoff/kanab_fec.toml --only lock,design,bench,mutants``
draws 30 mutants over all modules (bar 26) and 20 in control logic (bar 14).

.. list-table::
   :header-rows: 1

   * - commit
     - all modules
     - control logic
   * - ed05c2a
     - 26 of 30
     - 16 of 20
   * - 2401a53 (case 29 added)
     - 27 of 30
     - 16 of 20
   * - 3cdd823 (release 1.3, run 15)
     - 27 of 30
     - 16 of 20

In both runs mutants 31 (a stuck condition of the loader's ``word_count``)
and 99 (lane 0's window buffer with ``pair_mode`` stuck at 1) were proved
equivalent. Mutants 0 (``u_descriptor.done`` never reset), 11 (a channel
bank's ``port_write`` never reset) and 105 (an idle RAM pin) were set aside
by the check's rule, and all five were redrawn.

Mutant 0 changes no output. ``done`` is clocked through the loader and
descriptor gate, which is closed in reset, so a ``done`` that was high when
the reset came stays high after it. The loader reads ``done`` only while
``deciding`` is set, and ``deciding`` is reset and set again only at the
eighth descriptor beat of the next frame. Every descriptor beat opens the
gate, and the first such edge loads ``done`` from the reset register
``decide``, so the stale value is gone before it can be read.

Mutant 28 takes lane 3's inner ``1 - ch`` as ``-ch``, so the backward metric
comes out one lower after every step in range with a negative a-priori value.
It survived at ed05c2a, because none of cases 0 to 28 has a decision that
this moves across zero. Case 29 was chosen for it, and the ``formats`` run
now fails on words 7 and 13 of that frame at limit 2.

In release 1.3 the draw fell on the same places under other numbers, with
0, 31 and 99 again proved equivalent, 111 (a stuck ``walk_begun`` in the
controller) proved equivalent as well, and 11 and 105 set aside. Its
survivors are 16, 18, 90, 93, 96 and 97, the six below, and 14, a mutant of
the new settings copy: its bus side raises the acknowledge on the edge that
loads ``held``. In a zero-delay bench that only makes the copy one ``hclk``
cycle faster, which no rule of the interface forbids, so the top-level bench
cannot fail it. What the separation between load and offer prevents is a
reset that clears the settings inside the window of the load edge and
reaches the acknowledge after it; ``fec_regs_reset_tb`` models that order,
with a ``dec_clk`` edge between the load edge and the late reset, and fails
on this mutant in 96 of its 667 such races (``make unit-bad``,
``cfg_cross_acknowledge_with_load``).

The survivors change nothing at the ports, for these reasons:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port changes
   * - 24, ``u_descriptor.best_score[6]`` inverted at the register's output
     - The register holds through its own output, so the inverted bit toggles
       on every edge that does not load it. Scores arrive every eight cycles,
       which is 8m - 1 held edges after a load, an odd number, so every
       compare sees the stored score unchanged. At the decision the bit is
       inverted, but the threshold of 384 is a multiple of 128, so no score
       crosses it. The descriptor's clock gate is open on every cycle from
       the eighth beat to the decision, so that count never changes. A compare
       that alone loses bit 6 of the stored best does change the output: we
       built that variant, and the ``frames`` run fails on case 15.
   * - 15, lane 3's clock gate enable stuck at 1
     - The lane's enable is high through all passes of a frame, and the lane
       state that a later pass reads is loaded at ``pass_start`` or under a
       valid, so the extra edges between frames and in reset leave nothing
       that is read. The mutant breaks the plan's rule that the lane gates
       are closed between frames, which no port shows.
   * - 18, bank 1 taking bit 1 of ``pack_bank`` as 0
     - Bank 1 also reads when the packer reads bank 3. The packer reads only
       in cycles in which the lanes issue no read, so the extra read loads
       bank 1's read register in a cycle of its own. A lane takes that
       register only in the cycle after its own read has loaded it, and the
       outer engine keeps the rest of that word in its own held register, so
       the overwritten value is never used. The packer selects the data of
       the bank it asked for.
   * - 93 (control), lane 4's outer packing writing a pair's first value
       into slot 0 at every offset
     - A word leaves the lane only when a pair completes it, and that pair
       sets slot 0 itself. A pair at offset 0 writes slot 0 last. A pair that
       crosses into the word above sets that word's slot 0 from its own
       values in ``upper_word``. The word finished after a window's bottom
       pair takes every slot below that pair's offset from ``partial_held``.
       The stray value in ``current_next`` is therefore overwritten or left
       unselected before any write, and the last pass writes only its
       decisions. We checked this in a copy of the RTL in which all eight
       lanes also packed the mutant's way beside the real packing. Over the
       twelve runs the two words differed in 117,564 cycles and in none in
       which the banks took a write of an outer pass. The copy is not
       committed.
   * - 90 (control), ``lane_enable`` never reset
     - A ``lane_enable`` left high by a decoder reset only clocks idle lanes
       until the next frame ends, as in the row of mutant 15, and breaks the
       same rule of the plan.
   * - 97 (control), ``setup_count`` never reset
     - ``setup_count`` is cleared when the next frame is taken.
   * - 96 (control), lane 6's inner ``bwd_valid`` ignoring ``outer_mode``
     - The inner engine then also runs during outer passes, but its output
       is not selected there, and its backward state restarts at every
       window and ``pass_start``.

No check that the bench may make can see a clock gate. In the mutant runs the
design is a flattened netlist with its assertions removed, and the gate cells
run on models that the check writes from the kit's Liberty, so neither an
assertion in the RTL nor the cell model in ``tb/models`` is simulated. A bind
or a cell model in the bench that watched a gate's enable would be the bench
looking inside ``dut``, which the check's design step fails. The rule on the
lane gates therefore rests on reading the RTL.

Apart from the descriptor variant and the packing copy above, the reasons
rest on reading the RTL.

Release 1.2: descriptor threshold
---------------------------------

Release 1.2 makes the acceptance bound of the descriptor decision a register,
``DESC_THRESHOLD`` at 0x028 (reset 384, field [11:0], any of bits 31:12 in a
write stores 4,095). A descriptor is corrupt when its largest correlation is
below the field. Since release 1.3 the register, the compare and the bench's
threshold runs stand in ``rtl/`` and ``tb/``, and ``make function``, ``make
threshold-mutants`` and ``make unit`` run on them. The results below were
made for release 1.2, where the same changes stood as patches in ``eco/``
and the ``make eco-*`` targets of 3e1a003 applied them to a copy.

Model and threshold files
~~~~~~~~~~~~~~~~~~~~~~~~~

``descriptor_decision`` and ``run_stream`` in ``model/kanab_model.py`` take
the threshold, with 384 as the default, so every earlier case file is the
same. ``threshold_written`` gives the stored field of a 32-bit write.
``model/make_cases.py`` also writes these files, and ``--check`` compares
them with the rest:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``threshold.memh``
     - one record per frame and threshold, in the layout of ``index.memh``
       with the threshold in bits 55:44 in place of the data format and
       override; bit 7 of the case number marks a threshold frame
   * - ``threshold_frame_N_beats.memh``
     - three frames with 60 data beats that no case holds: the probe (format
       25 at level 31, ``S = 1,984``), the strongest descriptor (format 13 at
       +31 and -32, ``S = 2,016``, the largest any descriptor reaches) and a
       descriptor at minus the sum of all codewords (every ``S[f] = -64``)
   * - ``threshold_case_NN_words.memh``
     - the words of cases 16 and 19, which are corrupt at 384, when a
       threshold at their correlation (0 and 383) lets them decode

The records put case 2 (``S[1] = 502``, bit 6 set) at 502 and 503, case 14
(``S[13] = 542``, bit 6 clear) at 541, 542 and 543, case 19 at 383, case 16
at 0 and 1, the negative descriptor at 0, the strongest one at 2,016, 2,017,
2,048 and 4,095, and the probe at 0, 384, 1,984 and 1,985. On loading the
table the bench checks that its own rule (accepted when ``S`` is at least the
threshold) gives the model's outcome for every record. ``queue_case`` applies
the same rule to the correlation in ``index.memh`` whenever the decoder holds
a threshold other than 384 and no override.

Checks added to the runs
~~~~~~~~~~~~~~~~~~~~~~~~

After each threshold frame the bench waits for a quiet state and then checks
``LAST_FORMAT`` (format 0 and the frame's limit for a corrupt descriptor),
``irq`` against ``IRQ_STATUS & IRQ_ENABLE``, the four counters and
``IRQ_STATUS`` exactly. The number of runs stays at twelve.

.. list-table::
   :header-rows: 1

   * - run
     - also checks
   * - ``test=bus``
     - reset value 384; each single bit of ``hwdata`` and ten other values
       written and read back (bits 31:12 give 4,095); byte addresses; no
       change from writes elsewhere; 0x028 in the 400 random transfers and
       the register model; ``CTRL`` at 2 and the threshold at 503 written
       while the decoder is idle, then case 2 (corrupt), then 502 (decoded at
       limit 2)
   * - ``test=frames``
     - every record of ``threshold.memh``, with only ``DESC_ERROR`` enabled
       in ``IRQ_ENABLE`` and 4,095 written as 0x10180; then at 4,095 the
       override to format 1 on case 2 (decoded) and to format 13 on the
       strongest descriptor (dropped)
   * - ``test=dec_reset``
     - ``DESC_THRESHOLD`` at 503 across ``dec_rst_n`` alone, case 2 offered
       from before the release and a read of the register on the first
       ``hclk`` edge after it (corrupt, so the decoder took 503 again and not
       384); then the same with a write of 502 on that edge (decoded). Since
       release 1.2.1 also case 19 (``S = 383``) at a threshold of 383 and
       limit 1, which must decode, so the programmed value is seen on both
       sides of 384. Each frame offered across the reset must be taken on
       the first edge with ``dmd_ready`` high and at one beat an edge, and
       the run prints ``FIGURE reset_to_first_beat_cycles``, the edges from
       the release to the first beat (4, and 2 with ``test_mode`` high)
   * - ``test=bus_reset``
     - ``DESC_THRESHOLD`` at 1,985 across ``hresetn`` alone, with the probe
       taken on the first ``dec_clk`` edge after the release and a read on
       the first ``hclk`` edge (reads 384, probe dropped); then a write of
       1,985 on that edge (probe corrupt). Since release 1.2.1 the run ends
       with a decoder reset while ``hresetn`` is held low: the limit, the
       threshold (at case 19's 383) and the override are programmed first,
       and after the decoder reset case 19 must be corrupt and a case at
       384 and one whose words differ between the programmed limit and 8
       must decode at limit 8, at the fastest beat rate. Once ``hresetn``
       rises ``DESC_THRESHOLD``, ``CTRL``, ``OVERRIDE`` and ``IRQ_ENABLE``
       must read their reset values, the counters the decoder's counts and
       ``IRQ_STATUS`` and ``irq`` the bits of the bus reset rule
   * - ``test=sweep_bus``
     - the threshold written between 1,984 and 1,985 in both directions at
       offsets from -7 to 273 cycles after a probe's eighth beat, every 20
       cycles and then every second cycle across the change, each followed
       by a probe that must take the new value; then between 1,984 and 63,
       where any mix of the two values' bits above 1,984 shows as a corrupt
       descriptor
   * - ``test=dec_reset +seed=3 +test_mode=1``
     - as ``test=dec_reset``, with ``test_mode`` high

0x028 is no longer an unmapped address, so the unmapped read and write
checks of the ``bus`` run moved to 0x02C.

In ``sweep_bus`` an offset is measured to the edge that ends the write. A
decision must take the new value when the write ends the bench's copy
allowance (49 cycles with alignment) before the earliest decision that the
bench allows (50 cycles after the eighth beat), and the old one when it ends
after the latest (240 cycles).
The largest offset that took the new value and the smallest that kept the
old one must lie less than a copy latency apart, because the decision of a
probe without gaps comes at a fixed cycle.

Results
~~~~~~~

``make eco-function`` (``make eco-source``, then
``signoff run signoff/kanab_fec_eco.toml --only lock,design,bench,coverage,mutants``)
ran at commit d7affe7 in the working build of run 12, on the RTL of
``eco/threshold_rtl.patch``; the patches and cases are those of 30ca94a and
1f567e3. Every run passed and ``bench_frame_cycles`` stayed at 39,189. The
five checks took 5 min 48 s. ``make model`` at the same commit passed its 17
self-checks and found the 62 case files equal to the generator's output.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs pass
     - every run
   * - line coverage
     - 1,369 of 1,369
     - 90%
   * - branch coverage
     - 512 of 512
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 26
   * - mutants, control logic
     - 16 of 20
     - 14

The draw put two mutants on the new logic, and both were caught:

- Mutant 16 inverts bit 10 of the crossing's held word, which is bit 0 of
  the threshold. The ``bus_reset`` run fails on the probe before the first
  bus reset, which 1,985 must make corrupt and which came out dropped.
- Mutant 24 inverts ``best_score[6]`` at the register's output, as in release
  1.1. With a threshold that is not a multiple of 128 the inverted bit now
  crosses it. The ``bus`` run fails on case 2 at 502, whose correlation (502)
  has bit 6 set and reads as 438 at the decision, so the frame is dropped
  and its data beats come where the bench expects a load.

No mutant fell on the compare itself or on the register and its write
saturation. Mutants 0, 31 and 99 were proved equivalent and 11 and 105 set
aside, and the six survivors (15, 18, 90, 93, 96 and 97) are the mutants of
release 1.1 listed above, for the same reasons.

A second draw (``--only lock,design,bench,mutants --seed 2``) caught 28 of
30 over all modules and 18 of 20 in control logic at d7affe7 and again at
d4248c2. It put no mutant on the threshold logic. With the bench of release
1.2.1 (3e1a003, 11 min 45 s with ``-j 4`` in the working build, beside the
release run) the same draw caught 29 of 30 and 18 of 20, because the end of
the ``bus_reset`` run now catches mutant 10. Its four survivors at d4248c2:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 10
     - ``u_regs.u_cfg_cross`` loads ``held`` into ``dst_data`` in every
       ``dec_clk`` cycle instead of after the synchronized request
     - Caught since 3e1a003. While both domains run, the decoder only takes
       each word earlier (200 of 200 writes in a simulation of the crossing
       alone, not committed). With ``hresetn`` held low and ``dec_rst_n``
       pulsed, the design keeps the reset values while the mutant loads the
       settings written before the bus reset, which the end of the
       ``bus_reset`` run programs to values that change its frames. The
       hazard of capturing a changing word across clocks remains one that a
       zero-delay simulation cannot show.
   * - 94
     - the bus side's first request synchronizer stage has no reset
     - Survives. After ``hresetn`` the acknowledge can fall one ``hclk``
       cycle early, so the copy runs one cycle out of step with the design:
       in the same simulation later writes arrived earlier in 94 and later in
       106 of 200, with the same worst case of 146 ns, inside the copy
       latency. While ``hresetn`` is low both hold the acknowledge high, so
       the decoder reset in that time does not show it (0 of 2,000 edges
       differ).
   * - 23
     - lane 0, ``partial_held[5]`` loaded inverted, so the bit also toggles
       on every edge that does not load it
     - Survives, proved to change no word the lane writes. The register is
       read only at a window's bottom pair, for slots below that pair's
       offset, in outer passes other than the last. Bottom pairs come 16
       edges apart, so the bit has toggled 15 times and is right again when
       read, and the first bottom pair of a pass starts at slot 0.
   * - 103
     - lane 3, ``b2_valid`` not cleared by ``pass_start``
     - Survives, proved to change no word the lane writes. The stray
       backward step comes only when an inner pass starts, where the outer
       engine's word is not selected, and the next outer pass clears
       ``beta`` at its start, at least 8 edges before its first pair
       reaches packing.

``make lane-mutant-proofs`` runs each mutated outer engine beside the
original under the sequencer's guarantees (``tests/mutants/outer_engine_env.sv``:
mode and last pass change only with a pass start, an outer pass never
follows an outer pass, the first edge starts an inner pass, no pair reaches
packing in a pass's first 8 edges, bottom pairs 16 edges apart from slot 0)
and proves by k-induction, from any power-up state common to both, that
both write the same word in every cycle and the same window-buffer data.
The proof uses the open formal tools, because the equivalence checker gave
no answer on the harness against its own synthesis. At 85c97f2 both passed,
23 at depth 4 in 60 s and 103 at depth 9 in 391 s, and ``make
lane-mutant-proofs-bad`` ends in a counterexample on two edits that the
banks would see. The guarantees come from reading ``fec_iter_ctrl.sv`` and
``fec_lane.sv``. A monitor bound into the controller checked them on every
lane-clock edge of the twelve bench runs (654,076 edges, 199 outer passes,
no exception) in a simulation that is not committed.

Neither draw put a mutant on the compare, the register, its read term or
the copy's new bits, so ``make eco-threshold-mutants`` runs sign-off's lock, design and
bench checks of the ECO configuration on eight hand-written mutants
(``tests/cases/threshold_mutants.json``), each in a copy of its own of the
patched sources (``tests/threshold_mutants.py``). At 3e1a003, with four at
a time:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - ``compare_equal_corrupt``
     - a correlation equal to the threshold is corrupt (``<=``)
     - caught by ``frames``, ``bus``, both ``dec_reset`` runs, ``bus_reset``
       and ``sweep_bus``
   * - ``compare_unsigned_score``
     - the correlation compared as unsigned
     - caught by ``frames`` (the descriptor at minus the sum of all
       codewords)
   * - ``no_saturation``
     - a write with upper bits set stores its low bits
     - caught by ``frames`` and ``bus``
   * - ``field_reset_383``
     - the register resets to 383
     - caught by ``frames``, ``bus`` and ``bus_reset``
   * - ``read_bit_11_lost``
     - bit 11 reads 0
     - caught by ``frames`` and ``bus``
   * - ``copy_bit_0_lost``
     - the decoder's copy loses bit 0
     - caught by six runs
   * - ``copy_reset_zero``
     - the decoder's copy resets to 0 in place of 384
     - caught by ``bus_reset``
   * - ``write_other_address``
     - the register at 0x02C
     - caught by six runs

At e0b8dcc ``copy_reset_zero`` survived, and the pending row gave as the
reason that the copy is resent before any decision can see its reset value.
That holds only while ``hclk`` runs and the bus is out of reset. While
``hresetn`` is held low no copy is made, so the end of the ``bus_reset`` run
in release 1.2.1 decodes frames on the copy's reset values after a decoder
reset, and catches it. At 3e1a003 (working build, four at a time, beside the
release run) the target caught 8 of 8, ``copy_reset_zero`` in
``test=bus_reset`` alone, and the pending row went. ``make
eco-threshold-mutants-bad`` runs a comment-only edit, which must survive and
fail the run; it does.

The twelve runs simulate 1,110,815 ``dec_clk`` cycles together, against
982,138 for the bench of release 1.1 on the same RTL. The additions are
41,670 cycles in ``frames``, 56,970 in ``sweep_bus``, 12,020 in ``bus``,
8,091 and 8,086 in the two ``dec_reset`` runs and 1,840 in ``bus_reset``
(counted when the bench patch was written, on a machine that has since been
replaced, where the twelve runs took 30.0 s of Verilator time while other runs
shared it). Sign-off's ``rtl_simulation_s`` was 10.9 s in ``make
eco-function`` at d7affe7, with the layout flow running beside it. With the additions of release 1.2.1 the twelve runs simulate 1,180,009
cycles (``make eco-bench`` at 030af03 on the branch that became 57a1354):
``bus_reset`` 71,449, against 13,147 before, and ``dec_reset`` 52,410
(53,308 in test mode), against 46,963 and 47,863. The sequence at the end of
``bus_reset`` also runs alone as ``+test=dec_reset_bus_held``, because
sign-off allows at most twelve runs. ``make eco-function`` at the same
commit kept 100% of lines and branches and the same six mutant survivors.

In ``sweep_bus`` the new value was taken up to 211 cycles after the probe's
eighth beat and the old one kept from 219, so the decision sits between them
and the spread (8 cycles) is well inside the copy latency.

The runs above are on the patched RTL. In the release run of release 1.2
(``runs/13``) sign-off ran the same bench on the ECO's final netlist as well
(``gatesim``, 24 of 24 items), where the idle write matters most, because a
new copy register clocked behind a closed gate would only miss its capture
in the netlist; its equiv and rtl checks and ``make eco-equivalence``
proved the netlist equal to the patched RTL, and ``make eco-port-result``
ran the twelve runs on both netlists in the simulator (``port.rst``). The
lock comparison passed in that run. The observable outcome of a mixed copy
is only a corrupt descriptor, so a mix that leaves the field at or below the
probe's correlation is not seen.

Equivalence
-----------

``make equivalence`` proves the final netlist equal to the RTL from any
power-up (runs/08). The outer engine's value queue is read at
``5 * (fwd_offset - 1)``, which lies below the queue when ``fwd_offset`` is 0.
The ``queue_slot_zero`` assertion allows that offset only while ``fwd_valid``
is low, and ``f1_apriori`` loads the read on every cycle, so in simulation it
holds x in those cycles and its value is never used. The proof takes that x
as any value and still finds every port equal, so the bits reach no port.
The testbench does not look for x inside the lanes.
