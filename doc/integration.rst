Kanab-FEC integration notes
===========================

The block is one hard macro, ``kanab_fec``, laid out flat on sky130_fd_sc_hd
with fourteen ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. Its outline
is a rectangle of 3,008.8 x 2,315.68 um (6.967 mm2, 1.30 : 1), and it holds
134,173 placed cells besides the fill and tap cells. The ports and registers,
among them ``DESC_THRESHOLD`` at 0x028, are specified in ``interface.rst`` and
the floorplan in ``floorplan.rst``.

These notes describe release 1.3. Unless another source is named, the figures
below come from its release run (run 15), which built the layout from a clean
clone of commit 3cdd823 and signed it off. Releases 1.1 (385d218), 1.2
(f92b459, an ECO on release 1.1's layout) and 1.2.1 (3e1a003, release 1.2's
layout) stand at their commits, and their layouts have other pin places and
clock arrivals.

Pins
----

Signal pins touch the die edge, on met2 along the north and south edges and
on met3 along the west and east edges. The supplies enter on met5 at the west
and east edges. The places below are in um from the southwest corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place on the edge
   * - ``dec_clk``, ``dec_rst_n``
     - north, at the west corner
     - met2
     - x 18.6 to 19.6
   * - ``dmd_*`` (51 pins)
     - west
     - met3
     - y 737.5 to 1,078.8
   * - ``fs_*`` (50 pins)
     - east
     - met3
     - y 1,407.9 to 1,607.9
   * - ``h*``, ``irq`` (97 pins)
     - south
     - met2
     - one group, x 20.5 to 148.3, under the register file
   * - ``scan_*``, ``test_mode`` (34 pins)
     - south
     - met2
     - x 566.0 to 2,531.2, at the mouths of the south channels
   * - ``VDD``, ``VSS``
     - west and east
     - met5
     - 80 strap ends a net, y 30.6 to 2,289.4

Clocks
------

``dec_clk`` (100 MHz) enters at the northwest corner and ``hclk`` (40 MHz) on
the south edge. The two are asynchronous. Every crossing inside the block is
a two-stage synchronizer or a four-phase handshake with held data, so the
chip needs no phase relation between them. In shift both run at 25 MHz, also
without a fixed phase.

The port budgets count from the mean clock arrival at the block's port
registers. The chip's tree must therefore reach the block's clock pin earlier
than the chip's registers at the interface by that arrival, so that both sides
see the same edge. Sign-off measured these mean arrivals on the extracted
layout of the release run (figures ``clock_arrival_*``). They are the same
in both modes.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - clock
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - ``dec_clk``
     - 3.99 ns
     - 2.24 ns
     - 1.52 ns
   * - ``hclk``
     - 1.00 ns
     - 0.55 ns
     - 0.38 ns

At ss the ``dec_clk`` port registers stand within 0.027 ns of their mean by
``make clock-check`` (81 registers), and sign-off's port skew is 0.122 ns.
For ``hclk`` the figures are 0.017 ns (73 registers) and 0.011 ns. The two
checks take different sets of port registers (sign-off counts 200 for
``dec_clk``), so their figures differ. The clock check also gives the latest
arrival at any ``dec_clk`` sink, 3.990 ns at ss against the specification's
4.5 ns, and 0.321 ns of skew over all sinks, SRAM clock pins included.
``hclk`` reaches its latest sink at 1.027 ns, because the register file
stands beside its pins at the south end of the west strip.

The chip's logic outside the block may take the following part of the period
in functional mode. For an input it runs from the clock edge at the mean
arrival to the block pin, and for an output from the block pin to the chip's
capturing register, its setup included.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - interface
     - clock
     - into the block
     - out of the block
   * - demapper (``dmd_valid``, ``dmd_sof``, ``dmd_data`` in, ``dmd_ready``
       out)
     - ``dec_clk``
     - 4.5 ns
     - 4.5 ns
   * - frame store (``fs_ready`` in, ``fs_valid``, ``fs_addr``, ``fs_data``
       out)
     - ``dec_clk``
     - 5.5 ns
     - 5.5 ns
   * - AHB-Lite (slave inputs and ``hresetn`` in, ``hrdata``,
       ``hreadyout``, ``hresp``, ``irq`` out)
     - ``hclk``
     - 10 ns
     - 12 ns
   * - scan data, chains 0 to 14
     - ``dec_clk``
     - 4.5 ns
     - 4.5 ns
   * - scan data, chain 15
     - ``hclk``
     - 4.5 ns
     - 4.5 ns

The minimum is 0 in both directions. An input must not change before the
clock edge, and the chip's capturing register may need no more hold time than
its path from the pin provides. The block was timed with a
``sky130_fd_sc_hd__buf_4`` driving each input, 10 fF on each output and a
transition limit of 0.5 ns. A weaker driver or a heavier load uses margin that
these figures do not show.

Every bit of ``hwdata`` is read and needs the AHB budget, because
``DESC_THRESHOLD`` takes bits 11:0 and saturates when any of bits 31:12 is
set.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - assertion
     - release
     - clears
   * - ``dec_rst_n``
     - 4 ``dec_clk`` cycles and 2 ``hclk`` cycles
     - at any time
     - at any time, synchronized to ``dec_clk`` inside the block by two
       stages
     - the loader, descriptor, lanes, packer, counters and the decoder side of
       both crossings. A frame in flight is lost.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``dec_clk`` cycles
     - at any time
     - on an ``hclk`` edge, within the AHB input budget of 10 ns, because it
       reaches the slave without a synchronizer
     - the AHB slave, every register and the bus side of both crossings

A reset must be low for both of its times. The second one lets the other
clock domain see the reset in the handshakes between the domains before the
reset ends. While ``dec_rst_n`` is low and for two cycles after its release,
``dmd_ready`` and ``fs_valid`` are low. While ``hresetn`` is low,
``hreadyout`` is high and ``hresp`` and ``irq`` are low, and a transfer
started on the first ``hclk`` edge after its release is taken.

Either reset can be applied alone, and the other domain keeps running. While
``hresetn`` is low the decoder keeps the settings it holds, which are the
reset values after a decoder reset in that time. After ``hresetn`` rises the
settings' reset values reach the decoder within 4 ``dec_clk`` plus 5 ``hclk``
cycles, and the counters' copies return to the decoder's counts within the
counter copy latency of 10 ``dec_clk`` plus 12 ``hclk`` cycles.

After ``dec_rst_n`` rises the decoder takes the programmed settings again
within ``max(3 Td, 4 Th - tlow) + 8 Td + 5 Th``, where ``Td`` and ``Th`` are
the clock periods and ``tlow`` the reset's low time, which is at most 255 ns
at 10 ns and 25 ns. A frame that starts in the first cycle after the release
is therefore judged with the programmed settings as long as the ``hclk``
period is at most 32 ``dec_clk`` periods, the upper end of the range that
the block supports ("Kanab-FEC decoder plan", section "Clocks, resets and
modes"). What the registers and counters show after each reset alone is
specified in "Kanab-FEC interface", sections "Counters and interrupt" and
"Resets".

Both resets can also be asserted together, each for at least its minimum.
The block has no power-on reset, so both must be asserted after power-up.
The testbench applies each reset alone in mid-traffic and both together
(``test=dec_reset``, ``test=bus_reset``, ``test=both_resets``).

Test
----

The block has full scan in 16 chains, each within one clock domain, with
25,573 flops in all. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0, 3, 6, 9, 12
     - ``dec_clk``
     - 1,688
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``dec_clk``
     - 1,689
   * - 15
     - ``hclk``
     - 243

The tester applies this protocol:

- ``test_mode`` is high for the whole test. The decoder's synchronized reset
  then follows ``dec_rst_n`` directly, so shifted data cannot reset a chain.
- ``dec_rst_n`` and ``hresetn`` are held high while shifting.
- ``scan_en`` high shifts each chain by one bit on each rising edge of its
  clock. It also opens the eleven clock gates through their test enable.
- Both clocks run at 25 MHz. A pattern takes 1,689 ``dec_clk`` cycles to
  load, and 243 cycles are enough on ``hclk``.
- In shift, ``scan_in`` and ``scan_out`` have 10 ns against the clock of
  their chain, and ``scan_en`` and ``test_mode`` have 10 ns against
  ``dec_clk``. The functional ports keep their functional budgets.
- ``scan_en`` low with ``test_mode`` high captures as in functional mode.

In functional mode ``scan_en`` and ``test_mode`` are tied low, and
``scan_in`` must be driven, to either level. ``scan_out[n]`` follows the last
flop of chain ``n``, which has an asynchronous reset and drives no other port,
so it is known from reset on and toggles with the logic. The chip can leave
it open.

Sign-off timed the shift mode at all three corners in the release run
(setup slack 7.493 ns at ss, hold slack 0.125 ns at ff). ``make scan-shift``
shifted a pattern through all 16 chains of the final netlist without delays,
and the scan enable tree reaches all 25,584 scan enable pins of the flops and
clock gates with a worst transition of 0.299 ns. We did not simulate capture,
and the project makes no test patterns.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. Both enter only
at the ends of the met5 straps on the west and east die edges, 80 ends a net
(40 straps, each fed at both ends). The regular straps are 6.0 um wide at a
pitch of 60 um a net, with ``VDD`` and ``VSS`` alternating every 30 um, and
four pairs of 1.74 um straps lie over the power bars of the turned SRAMs.
``signoff/power_sources.toml`` lists each end. The SRAM supplies and the
wells are tied to the same pair inside the block.

The chip's grid must meet each strap end on both edges. The block's IR
figure assumes ideal supplies at all 80 ends of each net, and a strap fed at
one end drops four times as much at its far end as a strap fed at both ends
drops at its middle.

The specification allows a static drop of 3% (54 mV) on each rail, and in a
hierarchy the block's drop and the chip's drop add. Sign-off measured the
drop inside the block at the workload's power of 420.7 mW (release run, an
estimate, see below):

.. list-table:: Static IR drop and the chip's share
   :header-rows: 1

   * - rail
     - drop in the block
     - share of the 3%
     - left for the chip's grid
   * - ``VDD``
     - 18.3 mV (1.02%)
     - 34%
     - 35.7 mV (1.98%)
   * - ``VSS``
     - 18.9 mV (1.05%)
     - 35%
     - 35.1 mV (1.95%)

The worst points are at XB3 in the south row (``VDD``) and at XB0 in the
north row (``VSS``). The chip's grid must keep its drop from the supply to the
block's strap ends within the last column. At that power the block draws
about 234 mA, an estimate for the same reason.

Keep-out and halo
-----------------

The block's wires run in the 20 um margin between its core and its edge, so
the chip's wires reach each pin straight from outside on the pin's layer, and
the chip's other shapes keep the layer's spacing from the block's outline.

We recommend a halo of 25 um on the south edge and 20 um on the others, in
which the chip places no cells and routes freely. It is sized for the densest
pin groups of the layout, where a wire from a wider spread of chip logic
needs its own track along the edge to reach its pin. A cell row would take
met1 there for its rails and pins.

.. list-table::
   :header-rows: 1

   * - edge
     - densest group
     - tracks along the edge
     - width needed
   * - south
     - 97 pins on 128 um (x 20 to 148)
     - met1 (0.34 um pitch) and met3 (0.68 um), 4.4 a um
     - 22.0 um
   * - west
     - 51 pins on 341 um
     - met2 (0.46 um pitch) and met4 (0.92 um), 3.3 a um
     - 15.5 um
   * - east
     - 50 pins on 200 um
     - met2 and met4
     - 15.2 um

Rounded up to 25 and 20 um, the halo also leaves room on the west and east
for the met5 connections to the strap ends.

The chip routes nothing over the block. The block's signal wires cover its
whole area on met1 to met4 (7.29 m in the release run), and met5 carries its
straps across the full width. A chip wire over the block would also load block
wires beyond what the block's extraction included. The chip's met5 straps
beside the block line up with the block's strap ends, since those ends are
the block's only supply pins.

What the chip must add
----------------------

- Metal fill and density. The block's GDS holds no metal fill, because the
  flow's fill step only copied the database, and its DRC run did not check
  density (release run). The chip's fill must cover the block's area and its
  density check must include it. Fill adds capacitance that the block's
  extraction did not see, and the block's setup slack at ss is 0.382 ns
  (release run), so the block must be extracted and timed again with its fill.
- An antenna check at the edge. The block's antenna check (no net over a
  rule in the release run) saw only the wires inside the block. A chip wire
  to an input pin adds to the antenna ratio of the cell inputs behind that
  pin, and none of the 234 signal pin nets has a diode inside the block (the
  release run's final DEF). The chip must check each net that crosses the
  edge with the chip's wires included, and add a diode on its side where a
  rule breaks.
- DRC and LVS inside the SRAMs. The block's DRC and LVS treated the SRAM as a
  black box, so the chip's checks of the merged layout are the first to look
  inside the fourteen macros.

The typical-only SRAM model
---------------------------

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` one timing and power
view, at the typical corner (1.8 V, 25 C). We time the macro with that view
at all three corners, derated by 0.90 early and 1.10 late, which is twice the
OCV of the cells. These figures rest on it and are estimates:

- Every timing path into or out of an SRAM, above all the half cycle from the
  falling edge to the bank's read register. In the release run the worst
  hold at ss (0.409 ns) ends at XB6's ``addr1[7]``, and so does the worst hold
  into an SRAM at ff (0.147 ns, against the worst of 0.125 ns on a scan
  path). XB7's ``addr0[0]`` has 0.358 ns of transition at ss, against a limit
  of 0.04 ns in the view that the 0.5 ns of the constraints replaces. The
  worst setup path (+0.382 ns) lies between registers of lane 1's outer
  engine and does not touch an SRAM.
- The SRAM power, 6 mW for each macro (84 mW) by the specification. Sign-off
  adds the view's 61.1 mW at the workload, so the 420.7 mW of the release
  run counts the macros twice (145.1 mW for the fourteen).
- The static IR drop above, which uses that power.
- The load of the SRAM clock pins on the tree, which enters the clock
  arrivals above.

Views
-----

``make views`` builds every view from the routed layout into
``build/kanab_fec/views`` and then reads each one back. The SPEF views and
the figures that the constraints are held to come from a sign-off run of the
slack check on the same layout (``signoff run --only slack``). The release
run does not build the views. They were built and checked with ``make views
views-check`` in a working build at 3cdd823, whose final DEF and netlist have
the SHA-256 of the release run's, and all 72 checks and read-backs passed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built from
     - read back
   * - layout
     - ``kanab_fec.gds``
     - the flow's last stage, with the SRAM layout merged in
     - one top cell, whose extent equals the DEF outline, and 14 SRAM
       instances whose cell holds its layout
   * - abstract
     - ``kanab_fec.lef``
     - the routed database. Every layer from met1 to met4 is blocked over the
       whole outline, the signal pins carry their antenna figures, and
       ``VDD`` and ``VSS`` are given as their full met5 straps, with met5 open
       between them
     - read into a fresh database with the technology LEF. Size and class,
       236 pins against the 236 ports of the DEF, signal pins on met2 and met3
       only, supplies on met5 only
   * - timing, ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C
     - ``kanab_fec_<corner>.lib``
     - the routed database with that corner's SPEF and functional
       constraints, less the port driving cells, in one session for each
       corner, so that the fast view never takes slow figures
     - read into the timer as the only cell of a small top that links every
       port. 115 of the 131 data inputs reach a check (the others are
       unread or timed by a bound alone) and all 101 outputs are driven from
       a block clock
   * - netlist
     - ``kanab_fec.v``
     - the routed database, without fill, tap and decap cells. The antenna
       diodes stay, so that the SPEF finds every pin it names
     - read with the SPEF by the constraint check below, without a warning
   * - parasitics, ss, tt and ff
     - ``kanab_fec_<corner>.spef``
     - sign-off's extraction of the same layout with the kit's rules for that
       corner
     - read with the netlist by the constraint check below
   * - constraints, ``func`` and ``shift`` at each corner
     - ``kanab_fec_<mode>_<corner>.sdc``
     - ``constraints/<mode>.sdc`` read on the layout, then written back with
       every port delay as a plain figure
     - see below
   * - IHP reference synthesis
     - ``ihp_reference.rpt``
     - the IHP SG13G2 synthesis of the same RTL at the slow corner (1.08 V,
       125 C)
     - cells, registers, area and slack are taken from the synthesis log

The project's constraints count each port budget from the mean clock arrival
at the port registers, through a reference pin that sign-off's own helper
picks. The hand-off constraints carry no such call. Each delay is given from
the clock port, with the arrival at the reference register added (early for
``-min`` and late for ``-max``), so they hold for one corner and there is a
file for each mode and corner. A plain timer reads them with the netlist and
SPEF, and the check holds its worst setup and hold slack to sign-off's for
that mode and corner, and its worst slack from the inputs and to the outputs
to that of the project's own constraints, within 0.5 ps. In the working
build all 48 figures agreed in the six modes and corners, the largest gap
being 0.075 ps (setup at tt). ``make views-sdc-bad`` gives the slow
functional file a setup uncertainty of 0.2 ns in place of 0.3 ns. The
comparison failed on it as it must in run 08, and it was not run on release
1.3's views.

Not checked:

- The timing views' arcs against a flat timing of the block inside a chip.
  The write step warns that it leaves out the exceptions with ``-to``, which
  are the clock-domain crossings, so the views can only be tighter than the
  block.
- The abstract's antenna figures, and density and DRC of the GDS beyond
  sign-off's own run on the same layout.
- The IHP reference netlist is not laid out. Its worst slack of -2.04 ns is
  synthesis's figure with ideal clocks and wires by fan-out, before any
  repair. Its estimate of a layout, with wires, tree and port buffers, meets
  the 10 ns clock with 0.13 ns to spare (``ihp_reference.rpt`` of the working
  build, and the same figures in the release run's synthesis for the port
  result).
