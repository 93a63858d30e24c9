Kanab-FEC interface
===================

The block has a demapper input and a frame-store output on ``dec_clk``, an
AHB-Lite slave on ``hclk`` and the scan ports. The code, the format table and
the decoding rules that fix every output bit are in "Kanab-FEC decoder plan".

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``dec_clk``
     - in
     - 1
     - 
     - northwest
     - decoder clock, 100 MHz
   * - ``dec_rst_n``
     - in
     - 1
     - async
     - northwest
     - decoder reset, active low
   * - ``dmd_valid``
     - in
     - 1
     - dec_clk
     - west
     - beat valid
   * - ``dmd_ready``
     - out
     - 1
     - dec_clk
     - west
     - beat accepted when high with ``dmd_valid``
   * - ``dmd_sof``
     - in
     - 1
     - dec_clk
     - west
     - first beat of a frame
   * - ``dmd_data``
     - in
     - 48
     - dec_clk
     - west
     - eight 6-bit soft values, value i in bits 6i+5:6i
   * - ``fs_valid``
     - out
     - 1
     - dec_clk
     - east
     - output word valid
   * - ``fs_ready``
     - in
     - 1
     - dec_clk
     - east
     - frame store takes the word when high with ``fs_valid``
   * - ``fs_addr``
     - out
     - 16
     - dec_clk
     - east
     - {frame number[5:0], word index[9:0]}
   * - ``fs_data``
     - out
     - 32
     - dec_clk
     - east
     - 32 decoded bits, bit b is information bit 32 x index + b
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - bus clock, 40 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - bus reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``,
       ``hready``
     - in
     - 
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - south
     - AHB-Lite slave outputs, each from a flip-flop
   * - ``irq``
     - out
     - 1
     - hclk
     - south
     - level interrupt, from a flip-flop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south
     - scan shift enable, test mode
   * - ``scan_in[15:0]``
     - in
     - 16
     - 
     - south
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - 
     - south
     - chain outputs, each driven by the last register of its chain

Demapper input
--------------

A beat is taken in each ``dec_clk`` cycle in which ``dmd_valid`` and
``dmd_ready`` are both high. ``dmd_data`` and ``dmd_sof`` are sampled with it.
``dmd_ready`` comes from a flip-flop and does not depend on ``dmd_valid`` in
the same cycle.

- ``dmd_ready`` is low while ``dec_rst_n`` is low and in the two cycles after
  its release. With ``test_mode`` high the release bypasses the synchronizer,
  and ``dmd_ready`` rises on the first ``dec_clk`` edge after it.
- ``dmd_ready`` is low from the frame's last data beat until the channel banks
  are free again, which is at the end of the frame's last inner pass.
- The descriptor decision comes at most 240 cycles after the eighth
  descriptor beat. A ``dmd_sof`` offered before that decision is taken, but
  ``dmd_ready`` then stays low until the decision is made, so that the cut
  frame is counted by its descriptor's outcome (partial, dropped or
  descriptor error). A ``dmd_sof`` taken on the edge that registers the
  decision counts as offered before it.
- Beats are otherwise accepted at one a cycle.
- A beat with ``dmd_sof`` high always starts a new frame, even inside a
  frame's descriptor or data. The cut frame leaves no output. It is counted
  in ``PARTIAL_FRAMES`` unless its decision makes it a dropped frame or a
  descriptor error.
- Beats between a frame's last data beat and the next ``dmd_sof`` are accepted
  and dropped. So are beats after reset that come before the first
  ``dmd_sof``, and the rest of a dropped frame.
- The last beat of an 8PSK frame carries four data values (values 0 to 3); the
  other four are ignored.

Frame-store output
------------------

A word is written in each cycle in which ``fs_valid`` and ``fs_ready`` are
both high. Once high, ``fs_valid`` stays high until its word is taken, and
``fs_addr`` and ``fs_data`` hold meanwhile. ``fs_valid`` is low while
``dec_rst_n`` is low and in the two cycles after its release. Every word of a
decoded frame leaves exactly once; words of one frame leave in any order, and
a frame's words all leave before any word of the next frame.

A decoded frame has K/32 words, from 264 (formats 1 and 2) to 672 (format
11), with the word index in ``fs_addr[9:0]``. The frame number in
``fs_addr[15:10]`` counts decoded frames from 0 after a decoder reset and
wraps at 64.

Holding ``fs_ready`` low stalls the packer; the next frame still loads, and
its first inner pass waits until the last decision word of the frame before
has been read.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:2]``; ``haddr[1:0]`` and ``hsize`` are ignored and
every access is a full word. ``hburst``, ``hprot`` and ``hmastlock`` are
ignored. A transfer is started when ``hsel``, ``hready`` and ``htrans[1]`` are
high on an ``hclk`` edge.

- A write has no wait state. ``hwdata`` is taken in the data phase and the
  register changes at the end of it.
- A read has one wait state: ``hreadyout`` is low in the first cycle of the
  data phase and high in the second, with ``hrdata``.
- IDLE and BUSY transfers, and cycles without ``hsel``, have no wait state.
- ``hresp`` is always OKAY (0).
- A read of an address that is not in the map returns 0. A write there is
  ignored.
- ``hreadyout`` is high while ``hresetn`` is low, and a transfer started on the
  first ``hclk`` edge after ``hresetn`` rises is taken.

A read that follows a write to the same register returns the written value.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B464543
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000008
     - [3:0] ``ITER_LIMIT``
   * - 0x008
     - ``OVERRIDE``
     - RW
     - 0x00000000
     - [4:0] ``FORMAT``, [8] ``ENABLE``
   * - 0x00C
     - ``IRQ_STATUS``
     - RO, read clears
     - 0
     - [0] ``DONE``, [1] ``DROPPED``, [2] ``DESC_ERROR``, [3] ``PARTIAL``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x014
     - ``FRAMES_DONE``
     - RO
     - 0
     - [15:0] frames whose last output word was taken
   * - 0x018
     - ``FRAMES_DROPPED``
     - RO
     - 0
     - [15:0] frames of a format that is not decoded
   * - 0x01C
     - ``DESC_ERRORS``
     - RO
     - 0
     - [15:0] frames with a corrupt descriptor
   * - 0x020
     - ``PARTIAL_FRAMES``
     - RO
     - 0
     - [15:0] frames cut by an early ``dmd_sof`` in their descriptor or load
   * - 0x024
     - ``LAST_FORMAT``
     - RO
     - 0
     - [4:0] format of the last frame after the override (0 for a corrupt
       descriptor without the override), [11:8] the ``ITER_LIMIT`` held at
       the decision, whatever the outcome
   * - 0x028
     - ``DESC_THRESHOLD``
     - RW
     - 0x00000180 (384)
     - [11:0] acceptance bound of the descriptor decision, unsigned
       (since release 1.2)

Unused bits read 0. In release 1.1 offset 0x028 is unused and reads 0.

- ``ITER_LIMIT`` is taken from ``hwdata[3:0]``: 0 is stored as 1 and 9 to
  15 as 8. It always reads back as 1 to 8.
- ``OVERRIDE.FORMAT`` values 0 and 28 to 31 with ``ENABLE`` set make every frame
  a dropped frame.
- A write of ``DESC_THRESHOLD`` with any of bits 31:12 set stores 4095, so an
  out-of-range bound rejects every descriptor. A read returns the field with
  bits 31:12 at 0.
- ``ITER_LIMIT``, ``OVERRIDE`` and ``DESC_THRESHOLD`` are copied to the decoder
  continuously, all three as one word. A frame uses the values that the
  decoder holds at its descriptor decision, so a write takes effect from the
  first frame whose decision comes at least 12 ``dec_clk`` cycles plus 10
  ``hclk`` cycles after the write (the settings copy latency). A frame whose
  decision comes earlier than that after a write takes either the old or the
  new values, never a mix of bits of the two, and never the new values before
  the write. A frame already in flight is not changed.

Counters and interrupt
~~~~~~~~~~~~~~~~~~~~~~

The four counters count in the decoder domain, wrap at 65,536 and restart at 0
after a decoder reset. Every frame is counted once, and a dropped or corrupt
frame is counted at its decision. The bus side keeps a copy of the counters
and ``LAST_FORMAT`` that is refreshed continuously, so a counter read returns
a value at most 10 ``dec_clk`` cycles plus 12 ``hclk`` cycles old (the counter
copy latency).

A status bit is set when its counter's copy changes, and it stays set until
``IRQ_STATUS`` is read. A read clears only the bits it returns: an event seen
in the same ``hclk`` cycle as the read stays set and is returned by the next
read. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, one
cycle after the bit is set or the enable written. A read clears its bits on
the edge that registers ``hrdata``, and ``irq`` falls on the edge that ends the
read.

While ``dec_rst_n`` is low the copies take no new snapshot, but a refresh
already under way can still complete with the counts from before the reset.
Within the counter copy latency after ``dec_rst_n`` rises the copies show
the restarted counts, and the status bit of every counter whose copy
changes is set.

A bus reset alone clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and the copies, while
the decoder keeps its counts. After ``hresetn`` rises a counter read returns
0 until the first refresh and then the current count. That is one change of
the copy, within the counter copy latency, and it sets the status bit like
any other. The status bit of every counter that is not 0 is therefore set
once, whether or not a frame ended during the reset, and ``irq`` rises once
``IRQ_ENABLE`` is written with one of those bits. The bits are set because a
counter read in the first cycles after the reset returns 0, and software
that read it then must learn that it has changed. Software that needs a
clear ``IRQ_STATUS`` after a bus reset waits the counter copy latency and
reads ``IRQ_STATUS`` once.

``LAST_FORMAT`` is updated at every descriptor decision, including that of a
frame that is cut later. It is carried in the counters' copy and follows its
rules after each reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``dec_rst_n``
     - 4 ``dec_clk`` cycles and 2 ``hclk`` cycles
     - the loader, descriptor, lanes, packer, counters and the decoder side of
       both crossings; a frame in flight is lost
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``dec_clk`` cycles
     - the AHB slave, every register and the bus side of both crossings

A reset must be low for both of its times, because the other side of each
crossing must see the reset's request or acknowledge and react to it. Below,
``Td`` and ``Th`` are the ``dec_clk`` and ``hclk`` periods and ``tlow`` is the
time that ``dec_rst_n`` was low. The figures hold for every ``hclk`` period
that the block supports, and "Kanab-FEC decoder plan" derives them in its
section "Clocks, resets and modes".

Each reset alone leaves the other domain running. While ``hresetn`` is low no
copy is made, so the decoder keeps working with the values it holds for as
long as the bus stays in reset. After ``hresetn`` rises alone the register
reset values reach the decoder within 4 ``dec_clk`` cycles plus 5 ``hclk``
cycles, and a frame decided before then can still use the old values.

After ``dec_rst_n`` alone the bus side keeps its registers, the decoder's copy
restarts at the reset values (8, no override, 384) and receives the registers
again at most ``max(3 Td, 4 Th - tlow) + 8 Td + 5 Th`` after ``dec_rst_n``
rises. A frame that starts in the first cycle after ``dec_rst_n`` rises,
with its beats back to back, is decided on the 234th ``dec_clk`` edge after
the rise at the earliest, and it is judged with the programmed values when
that copy time is at most 232 Td. With the shortest reset this holds for any
``hclk`` period up to 32 ``dec_clk`` periods. At 10 ns and 25 ns the copy
takes at most 255 ns, 26 ``dec_clk`` cycles.

A decoder reset while ``hresetn`` is held low therefore leaves the decoder on
the reset values until the bus comes out of reset. Frames decoded in that
time take 8 iterations, no override and a threshold of 384, and they reach
the frame-store port as usual. When ``hresetn`` rises the registers also hold
their reset values, so the copy changes nothing, and the counters' copies and
``IRQ_STATUS`` follow the rules for a bus reset above. No port
accepts a transfer while the logic behind it is in reset: ``dmd_ready`` and
``fs_valid`` are low while the decoder is in reset, and the AHB slave is
entirely in reset while ``hresetn`` is low.

The held words of both crossings have no reset. Each is loaded on an edge of
its source clock and offered on the next edge, and never loaded while it is
offered. A reset that clears the source registers close to a load edge can
leave a mix of old and cleared bits in the held word, but the same reset
holds the offer low on the next edge and stops further loads, and after the
reset a new word is loaded before any offer. The other side therefore never
captures a mixed word.

Scan
----

With ``test_mode`` high, the synchronized decoder reset follows ``dec_rst_n``
and both reset pins are held high by the tester. ``scan_en`` high shifts every
chain by one bit on each rising edge of its clock. With ``test_mode`` high and
``scan_en`` low the decoder works as in functional mode. Chains 0 to 14 are on
``dec_clk`` and chain 15 is on ``hclk``.
