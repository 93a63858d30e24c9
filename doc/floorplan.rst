Kanab-FEC floorplan
===================

The block is one flat level on sky130_fd_sc_hd with fourteen
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of 683.1 x 416.54 um
(0.2845 mm2 each, 3.98 mm2 together). Twelve of them stand turned by 90
degrees in two rows, six along the north edge and six along the south edge,
and one upright macro stands on each of the west and east sides of the center
band. The lanes, the crossbar, the loader and descriptor, the register file
and the output packer fill the band, and the bank registers sit in the
channels beside their macro's pins.

The scripts find the macros by their master and by instance name
(``*chan*`` for the channel banks, ``*xtr*`` for the extrinsic banks) and
derive every position from the core box and the macro's size. The numbers
below come from the synthesis of the whole RTL with the scan flops counted.

Synthesis and scan
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 88,626
   * - registers
     - 25,534
   * - standard cells, synthesized
     - 1.129 mm2
   * - cells at the start of placement, with scan, taps and port buffers
     - 1.353 mm2

The synthesis ran at the slow corner (ss, 1.60 V, 100 C) against the
functional constraints, on the RTL with two outer steps a cycle (commit
c8b9b9e). Most registers are enable flops (``edfxtp``), whose scan twin
(``sedfxtp``) is as much larger as the plain ones'. The RTL before that
change gave 57,827 cells and 1.115 mm2 at the start of placement.

Macro placement
---------------

.. list-table::
   :header-rows: 1

   * - place
     - banks, west to east
     - orientation
     - edge toward the band
   * - north row
     - CB0, CB1, CB2, XB0, XB1, XB2
     - R90
     - port 0 control (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``)
   * - south row
     - CB3, CB4, CB5, XB3, XB4, XB5
     - MYR90
     - port 0 control
   * - west side
     - XB6
     - MY
     - port 0 control
   * - east side
     - XB7
     - R0
     - port 0 control

In the turned rows the port 1 control edge (``addr1[6:2]``, ``csb1``) faces
the die edge. A channel bank ties all of its port 1 pins, and an extrinsic
bank has six live pins there, so those edges only need the 20 um margin
between core and die. The long edges, with the data pins, face each other
across 60 um channels. The east end of each row carries live data pins of
XB2 and XB5, so it gets a channel of its own inside the core (40 um, plus the
20 um margin).

The rows stand at the core edge, because a gap under 14 um would leave rows
without taps. Each macro's top edge sits 0.8 um above a line of the 6.9 um
global-routing grid (15 met2 tracks), where the macro's top pins stay
reachable. The rows therefore stand up to one grid cell inside the core edge,
always within their halo.

Keep-outs
---------

- Every macro has a 10 um halo. The tap step cuts the rows around the halo,
  so no cell or tap stands there, and a 60 um channel keeps 40 um of rows.
- The mouth of every channel into the band is a soft blockage 60 um deep.
  Global placement keeps it clear for the wires that leave the channel.
- The channels between the macros of a row, and the channel east of each
  row, are soft blockages too. A hook before global placement finds each
  register that drives or samples an SRAM pin through the pin's net, puts
  it on the channel side of the pin and keeps it fixed there, so that the
  rest of the logic is placed around the banks' own buses. A pin on an edge
  that faces the core edge sends its register to the nearer channel.
- The legalizer treats soft blockages as hard, so it moves most of these
  registers out of the channels to the nearest free rows at the band's edge.
  In the layout of release 1.0, 291 of the 436 registers on SRAM outputs
  stand more than 60 um from their pins, up to 300 um. The read path from
  the falling edge still meets timing with that wire, and repair keeps such
  a net 20% below the SRAM's 27.56 fF output limit (``CAP_MARGIN``).
- Removing the blockages before legalization keeps the registers at their
  pins (one over 60 um), but the tree then has to reach into every channel.
  In run 10 that raised the mean arrival by 0.5 ns and put XB6's write
  registers 0.6 ns behind the rest, for 4.853 ns of insertion and 0.824 ns
  of skew, so the blockages stay.
- The macro placer of the flow only confirms the fixed macros, but it also
  lays soft blockages of its own. A hook takes those off, since the
  project's own blockages cover the channels.

In the first cut the channels were open to every cell. Lane logic spread into
them, so 1,298 nets had to leave the north row through 1,035 tracks, and
global routing overflowed on 12,459 gcell edges at the channel mouths
(``runs/03``). With the registers fixed by their pins and the channels
closed, the crossing shrinks to the banks' own buses and the overflow to 16
edges, which detailed routing clears.

Outline
-------

The specification asks for a rectangle near 1.3 : 1 within 7 mm2, at 55%
utilization at the start of placement. Utilization here is standard-cell
area, taps included, over the area of the rows, which is the core less the
macros and their halos. At 1.30 : 1 the 7 mm2 bound allows a die of at most
3,017 x 2,320 um.

The macro rows set a width of 2,839.12 um of core for 60 um channels. We
keep the channels at 60 um, because wider channels only lengthen the clock
nets that run round the macros (run 07 tried 80 um and its tree nets reached
2.4 mm at up to 0.50 ns of slew). The extra width goes into a strip of rows
along the west core edge instead. The strip is open from the south edge to
the north edge, since XB6 stands in line with the rows, and it carries the
clock trunk from the northwest corner, the loader and descriptor, the channel
prefetch and the register file above the bus pins. The band gives up the
height that the strip adds in rows.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - macro pitch in a row
     - 416.54 + 60 um channel, rounded up to whole 0.46 um sites
     - 476.56 um
   * - rows needed
     - 1.353 mm2 / 0.55
     - 2.460 mm2
   * - rows of the 1.0 outline
     - measured, core 2,839.12 x 2,371.84 um
     - 2.464 mm2
   * - band height given up
     - ``h`` with (2,880 + ``s``) / (2,413.6 - ``h``) = 1.30 and the strip's
       rows ``s`` x (2,371.84 - ``h``) equal to ``h`` x 2,839.12 plus the
       halos in the strip, 98.0 um, in whole rows
     - 97.92 um (36 rows)
   * - west strip ``s``
     - 130.2 um from the same two equations, in whole sites
     - 128.8 um (280 sites)
   * - core width
     - 128.8 + 5 x 476.56 + 416.54 + 39.78 um east channel
     - 2,967.92 um
   * - core height
     - 2,371.84 - 97.92 um
     - 2,273.92 um (836 rows)
   * - rows of the strip
     - 128.8 x 2,273.92 um, less the 10 um halos west of the rows and XB6
       (1,782.7 um of macro height)
     - +0.275 mm2
   * - rows of the band given up
     - 97.92 x 2,839.12 um
     - -0.278 mm2
   * - rows of the outline
     - measured on the placed floorplan
     - 2.461 mm2, 55.0%
   * - die
     - core and margins of 20.24 and 20.64 um (x), 21.76 and 20.00 um (y)
     - 3,008.8 x 2,315.68 um
   * - die area and aspect
     -
     - 6.967 mm2, 1.299 : 1

The band now runs from 711.5 to 1,608.5 um (897 um), and the side macros
stand from 950.5 to 1,367.0 um in it. The channels hold only the bank
registers, so the band carries most of the logic at about 63% at the start of
placement, and global placement targets a density of 0.70 there.

At placement (commit d57cb5c) the register file stands at x = 26 to 119 um,
y = 41 to 201 um (10th to 90th percentile of its cells), over the bus pins.
The loader and descriptor stand in the strip beside CB0, at y = 1,660 to
2,270 um, and the output packer at the east end of the band under XB2.

For a new netlist we keep the strip and move the band by the change in needed
row area over the core width, then round the core top to whole rows with the
north row's top edge near the gcell rule. Each 2.72 um row of band height is
7,720 um2 of rows. A change of more than two or three rows moves the aspect
by 0.01 and calls for the strip to be derived again.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - stretch
     - placed in release 1.3 (3cdd823)
   * - ``dec_clk``, ``dec_rst_n``
     - north, at the west corner
     - the 20 um margin over the west strip, where the clock trunk runs down
     - x = 18.6 and 19.6 um
   * - demapper ``dmd_*``
     - west
     - the band, beside XB6
     - y = 738 to 1,079 um
   * - frame store ``fs_*``
     - east
     - the band, beside XB7
     - y = 1,408 to 1,608 um
   * - AHB-Lite ``h*``, ``irq``
     - south
     - under the west strip, west of CB3
     - x = 20.5 to 148.3 um
   * - scan ``scan_*``, ``test_mode``
     - south
     - the mouths of the south channels
     - x = 566 to 2,531 um

The pin script closes every stretch of die edge that a macro covers, so that
each pin faces a channel, the band or the strip. The bus pins stand in one
group of 128 um under the register file, where release 1.0 spread them over
2.4 mm of the south edge in three groups.

Clock tree
----------

``dec_clk`` enters at the northwest corner and runs down the west strip into
the band. The tree builder buffers that wire and builds a balanced tree over
the band and the channels, with the gated branches of the lanes, the loader
and descriptor and the packer balanced against the free ones. The SRAM clock
pins are taken off the net before the tree is built, because the builder
would give the macros a tree of their own, and each is joined afterwards to
the leaf net of the nearest register that drives or samples one of that
macro's pins. A macro and its bank registers then share a leaf, so the half
cycle from the falling edge to the read register and the hold checks at the
SRAM inputs see no skew between trees. The constraints are read again once
the tree stands, and timing is repaired after that.

A pin more than 150 um from every such leaf driver gets a driver of its own,
a copy of the leaf driver fed from the leaf driver's input and placed at the
pin. In this layout that is XB2's port 0. With a clock buffer after the leaf
in its place, that pin came 0.13 ns after every register and set both the
insertion and the skew (run 10).

The builder roots each gated tree at its gate. The placer leaves the lanes'
gates beside the controller that drives their enables, while each lane's
registers spread over most of the band, so a lane's gate could stand 1.8 mm
from the centre of its registers. Before the tree is built each lane's gate
is moved to that centre and legalized (``flow/clock_tree.tcl``). Without that
step one lane's gated tree was 10 levels deep, the whole tree 24 and the
insertion 4.769 ns in the first layout of release 1.3. With all eleven gates
moved, the loader's and packer's gates, whose registers are compact, came to
share one leaf net 2.4 mm long whose slew the slew stage could not bring
down, so those two stay where the placer puts them (run 15).

Every level above the leaves is routed with the builder's rule, which
doubles the spacing. In release 1.0 the trunk ran 2.3 mm down the 20 um
margin west of CB0, and it and a branch round XB6 were over 0.43 ns of slew
after routing, so the ECO stage gave their far loads a pair of clock
inverters at a third and two thirds of the way (``flow/eco.tcl``). The pair
keeps the polarity and adds about 0.07 ns to the insertion. In the strip the
builder can place inverters along the trunk, and no clock net reaches that
limit. A limit of 1,000 um between the builder's cells, a rule of three
times the width on long nets and clock buffers halfway along them were all
tried in release 1.0 and dropped, since each raised the slew or the
insertion.

The channel banks' unused port 1 has its clock tied low with its select held
inactive, so those six pins are not on the tree.

``flow/clock_report.tcl`` (``make clock-check``) reads the routed database with its
extracted parasitics at the slow corner. For ``dec_clk`` and for ``hclk`` it
measures the arrival at every register clock pin, and for ``dec_clk`` at
every SRAM clock pin, against the insertion and skew targets, and the offset
of each port register from the port registers' mean against 2% of the
clock's period (0.2 ns and 0.5 ns). The ``dec_clk`` port registers are those
behind the ``dmd_*`` and ``fs_*`` port buffers. The ``hclk`` port registers
are every register on a timed path from an AHB input or to ``hrdata``,
``hreadyout``, ``hresp`` or ``irq``, through any logic: the address-phase
registers, ``hreadyout``, the fields written from ``hwdata`` and the output
flops. Each clock passes or fails on its own. The check fails on an
unclocked sink, on a clock with no sink or no port register, and on a tied
SRAM clock pin whose port select is not tied inactive. ``make
clock-check-bad`` runs it on two bad inputs: a copy with one SRAM clock pin
cut must fail on ``dec_clk``, and a copy with the ``hresp`` register clocked
from the ``hclk`` port, ahead of the tree, must fail on the ``hclk`` port
registers (0.796 ns from their mean) while ``dec_clk`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1, 385d218
     - release 1.3, 3cdd823
   * - insertion, latest arrival
     - 4.5 ns
     - 4.111 ns
     - 3.990 ns
   * - skew over all sinks, SRAM pins included
     - 0.6 ns
     - 0.352 ns (25,339 sinks)
     - 0.321 ns (25,352 sinks)
   * - ``dec_clk`` port registers from their mean arrival
     - 0.2 ns (2% of the period)
     - 0.026 ns (86)
     - 0.027 ns (81)
   * - ``hclk`` insertion and skew
     - 4.5 ns, 0.6 ns
     - 0.931 ns, 0.013 ns (217 sinks)
     - 1.027 ns, 0.029 ns (243 sinks)
   * - ``hclk`` port registers from their mean
     - 0.5 ns
     - 0.006 ns (61 registers)
     - 0.017 ns (73 registers)

Release 1.3's figures are from its release run (run 15). The latest sinks
are lane registers behind their clock gates
(``u_core.g_lane[3].u_lane.u_buffer.entries[30][35]``), the earliest are
CB0's read registers on the free clock. This leaves 0.51 ns of insertion and
0.28 ns of skew for the next change.

The integration notes publish the mean arrival at the port registers, which
the chip's tree must match.

Power grid
----------

The grid has met1 rails under the rows, met4 straps upright and met5 straps
across, with VDD and VSS alternating. The supply enters at both ends of every
met5 strap, which are the block's only supply pins. The budget is 3% of
1.80 V, 54 mV, on each rail.

For the current we take 6 mW for each SRAM (84 mW) and a vectorless estimate
of the logic at the typical corner with an input activity of 0.1, which gave
158 mW on the first cut (88 mA). Over 1.72 mm2 of rows that is 51 mA/mm2 on
average. We size the grid for twice that, 100 mA/mm2, since the lanes draw
more than the register file. A strap of pitch ``p`` per net carries the
current of a strip ``p`` wide, and a strap fed at both ends drops
``J p R L^2 / (8 w)`` at its middle.

.. list-table::
   :header-rows: 1

   * - level
     - choice
     - drop at 100 mA/mm2
   * - met5 straps, 0.0285 ohm/sq, across the die (2,880 um)
     - 6.0 um wide, 60 um pitch per net
     - 29.5 mV
   * - met4 straps, 0.047 ohm/sq, between met5 straps 60 um apart
     - 1.6 um wide, 50 um pitch per net
     - 0.1 mV
   * - met1 rails, 0.48 um, 5.44 um of rows each, between met4 straps
     - 
     - 0.05 mV
   * - via stacks from met1 to met4, 27 uA each
     - 
     - under 0.1 mV
   * - SRAM bar straps, 1.74 um, 1.7 mA per bar over 416 um
     - 
     - 1.4 mV
   * - total
     - 
     - 31 mV (1.7%)

The margin to 54 mV covers a logic estimate that is low by a factor of 1.7.
The worst met5 strap carries 8.6 mA at its ends against the 61 mA that the
technology allows for 6 um of met5, and the met4 straps take about a tenth of
the met4 tracks. met5 carries no signals, since signals stay on met1 to met4.

The turned macros have their met4 ring sides running east-west, a ground bar
outside a power bar at each end, parallel to met5. The grid script finds
these bars on the placed macros and lays a pair of met5 straps right over
each pair, 1.74 um wide and 1.66 um apart, across the die. The regular met5
pairs fill the stretches between those bars and keep 1.6 um from them. An
upright macro's met4 ring sides run north-south, and the regular met5 straps
cross them. A hook after the grid step checks that every shape of both nets
is connected.

The SRAM figures rest on a typical-only timing and power model, so the
6 mW and the drop above are estimates until sign-off's own analysis of the
routed block.

Checks
------

``flow/check_floorplan.py`` holds the placed layout to these targets in CI:
the aspect of the die (1.25 to 1.35 : 1) and its area (at most 7 mm2), the
utilization at the start of placement (55 +- 3%), the halos, the rows cut
around them, a soft blockage in every channel mouth, the planned place,
orientation and control edge of each bank, the edge of every pin, the bus
pins within 200 um of each other, the routing layers (met1 to met4), the
scan ports and, once they are stitched, the 16 chains. It reads the
floorplan and placement DEF and the flow's settings, and ends with a line of
passed and failed checks.

On the placed layout of release 1.0 (db5e925, built again from its commit)
the check fails twice, as it must::

    FAIL aspect: 2880.00 x 2413.60 um is 1.193 : 1, wanted 1.25 to 1.35
    FAIL bus_group: 97 bus pins from x = 437.2 to 2858.7 um, at most 200 um apart

``make check-floorplan-bad`` runs it on two bad inputs in CI: the placed DEF
with ``dmd_valid`` moved to the east edge, and the same DEF with the die of
release 1.0.
