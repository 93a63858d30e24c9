Design review
=============

The plan was reviewed against the requirements before design work, in three
independent passes (ordinary operation; limits, errors and mode changes; the
budgets), and a second time from the plan and the requirements alone. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. "Open" in the last column means that the
cover is planned and has not run on the design yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The largest 8PSK frame (N_I = 24,300) has no shape with equal 8 x 8
       tiles, and the best legal one (135 x 180) needs 4,970 cycles an
       iteration against 4,856.
     - high
     - Pruned row-column interleaver, R a multiple of 8 and C of 48, R x C at
       most 24,576. The largest frame is 128 x 192 with 276 pruned positions
       as null steps. Passes are budgeted as the largest tile.
     - ``make model`` checks every format's shape against the design rules;
       the workload run's ``frame_cycles``.
   * - R2
     - The next frame's first inner pass overwrites decision words that the
       frame store has not yet taken.
     - high
     - The first inner pass of a frame waits until the packer has read the
       previous frame's last decision word.
     - Testbench run with long ``fs_ready`` stalls across the next frame's load
       and first pass, checking every word.
   * - R3
     - Reading 380 decision words after the last pass makes a tail of at least
       383 cycles against 300.
     - medium
     - The packer reads decision words in the cycles the last outer pass leaves
       free, each word with its own ``fs_addr``.
     - Workload run's ``frame_cycles``.
   * - R4
     - Eight lanes cross a channel word boundary in the same cycle and six
       channel banks cannot serve eight reads.
     - medium
     - ``fec_chan_rd`` prefetches on a fixed eight-cycle rotation into a
       two-word buffer per lane.
     - Assertion of one channel read per cycle in every run; inner pass length
       in the workload run.
   * - R5
     - Registered AHB inputs make the data phase use stale inputs and the
       read-to-clear status lose an event.
     - high
     - Address-phase inputs go straight into the address-phase and
       ``hreadyout`` registers; reads take one wait state, writes and IDLE none.
     - Testbench register run: back-to-back reads and writes, IDLE between, a
       status event in the same cycle as its read.
   * - R6
     - In shift, a 0 shifted into the reset synchronizer resets every later
       cell of the domain's chains.
     - medium
     - With ``test_mode`` high the synchronized reset follows its pin, which is
       held inactive in shift.
     - Scan shift simulation through all 16 chains of the final netlist, with
       zeros and ones in every cell, the synchronizer stages included
       (``make scan-shift``, passes at 1cbe621; fails on a cut SCD).
   * - R7
     - A ring of unturned macros does not fit, abutted banks short their port
       1 pins, and the ring leaves utilization at 35 to 42%.
     - high
     - Six turned macros across each of the north and south edges and one
       unturned macro on each side of the center band, 60 um channels where
       pins face, no abutment.
     - Floorplan check script in CI (passes at 1cbe621). The first global
       route overflowed at the channel mouths because lane logic filled the
       channels; with the channels closed to it the overflow fell to a few
       edges and detailed routing is clean (``runs/03``).
   * - R8
     - With 4.5 ns of insertion, a 5.5 ns output budget counted from the clock
       pin leaves -1.58 ns.
     - none
     - No change: budgets count from the mean clock arrival at the port
       registers, which must sit within 2% of the period of it.
     - Sign-off port budgets and port skew in both modes on the routed layout
       (``runs/05``); ``make clock-check`` measures the port registers within
       0.079 ns of their mean arrival.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A format punctured above rate 1/2 needs more than 24,576 stored values,
       or, with only the sent bits stored, an outer pass of 2,025 cycles and a
       frame of 45,522.
     - high
     - Only the sent bits are stored, and the lane depunctures them. The
       outer engine takes two steps a cycle, and the format table holds
       twelve formats with outer rates from 1/2 to 7/8.
     - ``make model`` checks every format's rules, noise-free decoding and
       cycles. The testbench's ``test=formats`` run decodes every format
       word for word against the model, and the workload run measures
       format 11 (39,189 cycles a frame).
   * - S2
     - The AHB master writes in the first ``hclk`` cycle after ``hresetn``
       rises, while a release synchronizer still holds the slave in reset, and
       the write is lost.
     - high
     - The AHB slave is reset directly by ``hresetn``, whose release is
       synchronous to ``hclk``; recovery and removal are timed.
     - Testbench reset run: an AHB write on the first edge after release.
   * - S3
     - A descriptor that decodes to a longer format makes the loader swallow
       the next frame's descriptor and data.
     - medium
     - An accepted ``dmd_sof`` always starts a new frame and the cut load is
       counted as partial; beats after the expected end are dropped.
     - Testbench run with an early and a repeated ``dmd_sof``.
   * - S4
     - ``hresetn`` asserted while the decoder captures the iteration limit can
       give it a mix of old and reset bits.
     - medium
     - Each copy loads its held word on one edge and offers it on the next,
       and the reset that clears the source registers stops the load and
       holds the offer low, so a word loaded while the clear arrives is never
       offered (R16, R17). The first fix (crossing data registers without
       reset, changing only while no transfer is pending) did not cover a
       reset that clears the source inside the window of a load edge.
     - ``fec_regs_reset_tb`` (``make unit-regs-reset``), which fails on
       release 1.2's RTL, and the testbench's reset runs.

Found by the model
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With 2,232 or more pruned positions (96 x 192 and similar shapes) a
       window can end on a step that has lost both coded bits. The backward
       recursion restarts there, and 20 to 105 information bits of a frame are
       wrong without noise.
     - high
     - The format table keeps ``p[l] <= R``, so no step loses both coded bits;
       the shapes that break it are left out (two QPSK and three 8PSK shapes
       remain).
     - ``model/check_formats.py`` counts undetermined bits and fails on any.

Review of the outer-rate change
-------------------------------

The change to outer rates above 1/2 with two outer steps a cycle was reviewed
from the requirements and the plan alone before its RTL. It now stands in
``plan.rst`` under Puncturing, Pruned positions, Format table, Design rules,
Two outer steps a cycle, Outer words in the lane, Decision words and
Throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the pruned positions in the last column of each column tile, every
       punctured candidate prunes c0 of a step that sends c0 alone. At 7/8 on
       128 x 192 step 16,127 loses its only bit at a window end; 88 x 192 at
       2/3 loses 696 steps, and noise-free frames decode with 2 to 176 wrong
       bits.
     - high
     - The pruned positions move to column ``(l+1)*TC - B + 1``, pattern phase
       1, which is c1 of a two-bit step. New rules: B divides TC and
       ``p[l] <= R``. Rate 1/2 formats keep the built placement.
     - ``make model``: no step without a sent bit, the observability check,
       and noise-free decoding of every format.
   * - T2
     - Up to 672 output words a frame do not fit the 9-bit word field of
       ``fs_addr``; at 7/8 window 83 of lane 7 (word 671) would leave as word
       159, the address of lane 1's window 75.
     - high
     - ``fs_addr = {frame_number[5:0], word[9:0]}``; the frame number wraps at
       64. The packer's word and window counters widen.
     - Testbench: every word of every format checked at its address; the
       port checker's address check.
   * - T3
     - At two steps a cycle a lane completes two extrinsic words in one cycle,
       both in one bank (steps 33 and 32 close words 11 and 10 at rate 1/2),
       and one write port cannot take both.
     - medium
     - A one-word holding register in each lane; the held word is written in
       the next cycle, which is always free.
     - RTL assertion that a held word never meets a second one; every
       testbench run.
   * - T4
     - The observability rule as worded counts the first inner position of
       segments 1 to 7 as seen. A rotated 7/8 pattern passes the wording and
       leaves 24 undetermined steps, with 12 to 16 wrong bits without noise.
     - medium
     - The rule is worded as the model checks it, and every format must
       decode noise-free frames without error.
     - ``make model``.
   * - T5
     - At rate 1/2 the lanes read in two cycles of three, so the packer gets
       one slot in three, not two; the last word of format 7 leaves about 115
       cycles after the last pass, not under 100.
     - low
     - The statements are corrected; the frame budget holds it.
     - The workload run's ``frame_cycles``.
   * - T6
     - Without the old rule that R x C is a multiple of 1,536, 344 x 48 at 2/3
       keeps every listed rule but has an inner segment of 64.5 windows.
     - low
     - New rule: ``R*C/8`` is a multiple of 32.
     - ``make model``.
   * - T7
     - An add followed by a compare puts two carry chains in the radix-4 loop,
       about 9.2 ns at the slow corner before wires.
     - low
     - The loop is folded as in the radix-2 engine: 24 three-operand signs
       and a 4:1 select.
     - Synthesis and placement timing of the changed RTL.

Release 1.2 review
------------------

The plan's change for release 1.2 (``DESC_THRESHOLD``, made as an ECO on
release 1.1's routed database) was reviewed in the same way before the ECO
was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9
     - A write of ``DESC_THRESHOLD`` while the decoder is idle. If the new
       decoder-side copy bits take the nearest ``dec_clk`` leaf and that leaf
       is behind a lane's clock gate, the gate is off when the copy completes,
       the bits miss their capture, and the next frame is judged against 384
       while ``ITER_LIMIT`` from the same write is applied.
     - high
     - Each new register takes its clock from the same clock net as its
       counterpart in release 1.1, and its reset from its own domain's
       synchronized reset. The 12 ``dst_data`` bits take the nearest free
       leaves of the ungated ``dec_clk`` tree that clocks the copy's other
       bits, at most four new sinks a leaf. The 12 field and 12 ``held``
       registers take a branch of their own (a trunk cell of the leaf's kind
       fed from the input net of the nearest leaf of their counterparts' net,
       and a buffer for each pair), because the leaves themselves went over
       the clock slew bound (run 12, eco2). No new register hangs on a leaf
       of another unit or behind another unit's clock gate.
     - The testbench's write while the decoder is idle (``test=bus``), run
       on the patched RTL (bench, 12 of 12) and on the ECO netlist (gatesim,
       24 of 24) in the release run of release 1.2 (``runs/13``); ``make
       eco-clock-check`` with the new sinks in the same run, and sign-off's
       clocks check, which found the first branch of the bus registers one
       stage too deep (``runs/12``, run A).
   * - R10
     - The address decode, the ``hrdata`` read multiplexer and the crossing's
       cones are rebuilt by synthesis of the patched RTL with new generated
       names that match nothing in release 1.1, so copying "the new cells"
       either replaces cells that ``except`` does not list or leaves 0x028
       neither writable nor readable.
     - medium
     - ``flow/threshold_eco.tcl`` is written against release 1.1's own nets,
       found by register names and ports. New logic is added at the ends of
       existing cones (the ``hrdata`` D pins, the copy's load enable), and the
       three removed cells are listed under ``except``.
     - Sign-off's ``frozen``, ``equiv`` and ``rtl`` checks in
       ``signoff/kanab_fec_eco.toml``, all passing in ``runs/13``; ``make
       eco-equivalence`` (EQUIVALENT) on the same netlist.
   * - R11
     - Taking the ``hwdata`` bits off the unread-input list of release 1.1's
       configuration makes 1.1 fail its structure check, although nothing in
       it changed.
     - low
     - ``signoff/kanab_fec.toml`` is not touched. The ECO's configuration has
       its own list, without the write data bits.
     - ``make signoff`` signs off both configurations; in ``runs/13`` the
       structure check passed in each, release 1.1's with its 40 listed
       unread inputs and the ECO's with its own 14.
   * - R12
     - With a 13-bit signed field, a write of 5,000 meant as "reject every
       descriptor" stores -3,192 and accepts every descriptor, noise
       included.
     - low
     - An unsigned field [11:0]. A write with any of bits 31:12 set stores
       4,095.
     - The testbench's writes of 0, 2,048, 4,095 and a value with upper bits
       set, checked against the model (``test=bus`` and ``test=frames``),
       passing on the patched RTL and the ECO netlist in ``runs/13``.
   * - R13
     - After ``dec_rst_n`` alone the decoder's copy is 384 until the copy
       resends the register, so a frame that starts in the first cycle after
       the reset might be judged against 384.
     - none (not a fault as planned)
     - No change. The copy takes the registers before the earliest
       decision on a frame offered in the first cycle after the reset,
       for ``hclk`` periods up to the bound that ``plan.rst`` derives
       ("Settings copy") and ``interface.rst`` states (Resets). R14 gives
       the figures.
     - The testbench's non-default threshold across each reset alone, with a
       frame and an AHB access in the first cycle after it ends
       (``test=dec_reset``, ``test=bus_reset``), the frame's beats asserted
       back to back from the first cycle with ``dmd_ready`` high (R14). They
       pass on release 1.3's RTL and final netlist in ``runs/15``, and passed
       on the patched RTL and the ECO netlist in ``runs/13`` and ``runs/14``.

Review of release 1.2 as landed
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - R13, the plan and the interface gave a decision about 230 cycles
       after a frame's first beat, while the pending row of the threshold
       mutants gave the earliest decision 50 cycles after the eighth beat
       against a copy latency of at most 49 ``dec_clk`` cycles. With the
       second figure the margin is 8 cycles, and a faster ``dec_clk`` or a
       slower ``hclk`` would make a frame right after a decoder reset take
       the reset values.
     - medium
     - Both figures derived from the RTL in ``plan.rst`` ("Throughput",
       "Settings copy") and stated in ``interface.rst`` (Resets). The
       decision is registered 223 edges after the edge that accepts the
       eighth beat, the 234th edge after the rise of ``dec_rst_n`` at the
       earliest. The copy takes the registers at most
       max(3 Td, 4 Th - tlow) + 8 Td + 5 Th after the rise, 26 cycles at
       10 ns and 25 ns, so the frame is judged with the programmed values
       for ``hclk`` periods up to 32 ``dec_clk`` periods. Release 1.2's
       copy took at most max(3 Td, 3 Th - tlow) + 8 Td + 3 Th, 19 cycles,
       and allowed up to 38 periods. The 50 and 49 cycles were the bench's
       own window and allowance.
     - ``test=dec_reset`` (patched bench): the frame offered across the
       reset is asserted to be taken on the first edge with ``dmd_ready``
       high, the fourth after the release (``FIGURE
       reset_to_first_beat_cycles``), at one beat an edge, and is judged with
       the programmed threshold on both sides of 384 (case 2 at 503,
       corrupt, and case 19 at 383, decoded), on the patched RTL
       (``make eco-bench``) and the ECO netlist (sign-off's gatesim) in
       ``runs/14``. ``fec_cfg_cross_tb`` measures the copy time at random
       periods and phases against the zero-delay bound (``make
       unit-cfg-cross``, 21,000 trials).
   * - R15
     - While ``hresetn`` is low the bus side of the settings copy holds its
       acknowledge at its reset value, so no transfer starts, and after a
       decoder reset in that time the decoder works with the reset values.
       The pending row said that no bench run can see the copy's reset
       value, so a copy that reset to a threshold of 0 survived.
     - medium
     - No change of the design, which behaves as the interface now states
       (Resets). A bench run decodes frames while the bus is held in reset
       after a decoder reset alone, and ``make eco-threshold-mutants``
       must catch all eight threshold mutants.
     - The end of ``test=bus_reset`` (patched bench): a decoder reset while
       ``hresetn`` is held low, then a case with ``S = 383`` (corrupt), one
       at 384 and one whose words show limit 8 (decoded), and the registers,
       counters, ``IRQ_STATUS`` and ``irq`` after the release, on the
       patched RTL and the ECO netlist in ``runs/14``; ``make eco-threshold-mutants``, 8 of
       8 caught; ``fec_cfg_cross_tb`` and the patched ``fec_regs_tb`` with
       the bus held in reset (``make unit-cfg-cross``, ``make
       eco-unit-regs``).

Review of the copies' resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - ``ITER_LIMIT`` = 4 and ``OVERRIDE`` = 0x10B copied, the decoder's
       request pending and the bus side's acknowledge low. ``hresetn``
       falls and its clear reaches the settings registers inside the window
       of an ``hclk`` edge at which ``held`` loads, and the acknowledge's set
       just after it. Each ``held`` bit whose old and reset values differ
       settles on its own (a limit of 0 or 12, or format 01000 with the
       override on), and the decoder takes it because the same reset sets
       the acknowledge.
     - high
     - The bus side loads ``held`` on the edge after it sees the request and
       raises the acknowledge on the edge after that. The bus reset clears
       the acknowledge and sets the flag that stops the load, so no copy is
       made while ``hresetn`` is low, and after the reset ``held`` is loaded
       again before any acknowledge. The reset must reach the acknowledge
       within one ``hclk`` period of reaching the settings registers.
     - ``fec_regs_reset_tb``: the settings driven unknown around the edge
       and the crossing's reset held until after it, at every phase of the
       loop; the decoder's settings must never be unknown or change while
       ``hresetn`` is low. Fails on release 1.2's RTL, passes on release
       1.3's (``runs/15``).
   * - R17
     - The same race in the counter copy. A decoder reset clears the counters
       inside the window of the ``dec_clk`` edge at which the snapshot loads
       and the request rises; the request, cleared just after, is a runt that
       the bus side's first stage can catch, and the bus shows a count never
       reached and sets a status bit once more than the interface allows.
     - medium
     - The decoder loads the snapshot on one edge and raises the request on
       the next, which the same reset holds low; the reset sets the flag that
       stops the load, and after it a new snapshot is loaded before the
       request rises.
     - ``fec_regs_reset_tb``: the counters driven unknown around the edge,
       the crossing's reset held until after it and an ``hclk`` edge inside
       that time; every count read must be one the decoder held, and each
       status bit is set once. Fails on release 1.2's RTL, passes on release
       1.3's.
   * - R18
     - ``PARTIAL_FRAMES`` 2 before a 5.3 us bus reset and 16 after frames cut
       during it. Read back to back after ``hresetn`` rises it returns 0, 2,
       16 (``LAST_FORMAT`` 0x80E before 0x817), so the copy changes twice and
       the pre-reset snapshot comes back.
     - medium
     - The counter copy's bus side resets its acknowledge high, so the
       decoder drops its request, loads the current counts and asks again;
       the bus side never takes a snapshot from before the reset ended.
     - The end of ``test=bus_reset`` with real frames, and the directed case
       of ``fec_regs_reset_tb``: 0 and then 16, one status bit. Both fail on
       release 1.2's RTL.
   * - R19
     - From a random power-up state the outer engine's ``even_metric_range``
       fires at the first pass start of a frame, where ``f2_valid`` and
       ``alpha`` still hold power-up values, and the queue and metric checks
       fire on a stray lane clock edge while the decoder is still in reset.
       No output is wrong.
     - low
     - The engine's checks are disabled while the decoder is in reset (a
       reset input that only the checks read), and the metric check skips the
       pass start edge, which clears the valid bits. No logic changes: the
       synthesized netlist is the same.
     - ``fec_power_up_tb`` (``make unit-power-up``), with a bad input for
       each half of the fix (``make unit-bad``). Fails on release 1.2's RTL.
   * - R20
     - With the load a cycle ahead of the offer, a decoder reset of 4
       ``dec_clk`` cycles at an ``hclk`` period above about 9 ``dec_clk``
       periods can fall between two ``hclk`` edges, so the bus side never
       sees the request drop. The decoder then takes a word loaded before
       its reset (3 of 20,000 random trials at 25 to 30 ``dec_clk`` periods),
       and in the counter copy the bus side can sample ``held`` while the
       decoder loads it again.
     - medium
     - Each reset also lasts long enough for the other side to react:
       ``dec_rst_n`` 4 ``dec_clk`` and 2 ``hclk`` cycles, ``hresetn`` 4
       ``hclk`` and 4 ``dec_clk`` cycles (``interface.rst``, Resets). The
       bus side then sees the request fall, and the decoder drops its
       request before the bus side samples it after ``hresetn`` rises
       (``plan.rst``, "Settings copy" and "Counter copy").
     - ``fec_cfg_cross_tb`` draws the decoder reset from the new minimum
       (26,000 trials at ``hclk`` periods of 0.5 to 40 ``dec_clk`` periods).
       No bench runs the counter copy at such ratios. A simulation of the
       counter copy alone, not committed, took a snapshot from before the
       reset with ``hresetn`` held for 2 ``dec_clk`` cycles and none with 3
       (``verification.rst``, "Unit benches").

