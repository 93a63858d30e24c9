Run 10: the outline at 1.30 : 1
================================

Release 1.0 (db5e925) stands on 2,880 x 2,413.6 um, which is 1.19 : 1
against the specification's rectangle near 1.3 : 1. The floorplan check held
no aspect, so nothing failed when the outline moved away from 1.28 : 1. The
RTL stays frozen at c8b9b9e, and every run below starts from the same
netlist (88,626 cells).

The outline is derived again in ``doc/floorplan.rst``. The channels stay at
60 um, and the extra width goes into a strip of rows, 128.8 um wide, along
the west core edge: 3,008.8 x 2,315.68 um, 6.967 mm2, 1.299 : 1, 55.0% at
the start of placement. The strip carries the clock trunk from the
northwest corner, the loader and descriptor, the channel prefetch and the
register file, and the bus pins stand at its south end. Release 1.0 was
built again from its commit to global routing for the comparison.

Floorplan check
---------------

``flow/check_floorplan.py`` now holds the aspect (1.25 to 1.35 : 1), the die
area (at most 7 mm2) and the bus pins' group (at most 200 um). On the placed
DEF of release 1.0, built from db5e925, it failed as it must::

    FAIL aspect: 2880.00 x 2413.60 um is 1.193 : 1, wanted 1.25 to 1.35
    FAIL bus_group: 97 bus pins from x = 437.2 to 2858.7 um, at most 200 um apart
    19 passed, 2 failed

On the new layout all 21 checks pass, and ``make check-floorplan-bad`` fails
the check on the DEF with ``dmd_valid`` on the east edge and on the same DEF
with the die of release 1.0.

Runs
----

Each run starts from the stage that changed. Sign-off figures come from
``signoff run signoff/kanab_fec.toml --only slack,electrical``, clock figures
from ``make clock-check``, both on the routed layout with its extraction at
ss.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock: insertion, skew, port spread (ns)
     - sign-off
   * - A1
     - the strip; a far SRAM clock pin gets a clock buffer after its leaf
     - 3.959, 0.556, 0.054
     - setup +0.308, hold +0.107, both pass
   * - B1, d57cb5c
     - the far pin (XB2's port 0) gets a copy of its leaf driver instead
     - 3.839, 0.436, 0.049
     - setup +0.127 (lane 2's forward metric loop), hold +0.109, both pass
   * - B2
     - a setup margin of 0.3 ns for every repair (``SETUP_SLACK_MARGIN``)
     - 
     - stopped: the margin changed the netlist before placement, and the
       first global route ended 77 edges short of tracks
   * - B3
     - the margin for the repair after the tree only
     - 3.871, 0.511, 0.061
     - electrical fails: CB4's ``dout0[6]`` at 27.86 fF against 27.56;
       setup +0.083 (``dmd_valid`` into the loader's clock gate)
   * - B4
     - soft blockages removed before legalization; the margin also after
       global routing
     - 4.853, 0.824, 0.053
     - clock check fails; sign-off stopped
   * - B5
     - blockages kept; the margin after global routing;
       ``CAP_MARGIN = 20``
     - 
     - the ECO stage stopped on a net of the scan enable tree, which the
       flow keeps from repair
   * - B5e
     - the ECO stage may edit that tree
     - 4.112, 0.352, 0.026
     - electrical fails: one pin at 0.530 ns against 0.5 (0.498 ns at the
       flow's extraction after three rounds); setup +0.363, hold +0.122
   * - B6, febe38b
     - five ECO rounds
     - 4.111, 0.352, 0.026
     - setup +0.363, hold +0.122, slack and electrical pass

A1 ran before this machine was replaced, so its database is not kept.

Clock tree
----------

In A1 the latest sink was XB2's port 0 clock pin (3.959 ns). It is the one
SRAM clock pin more than 150 um from every leaf driver, and the clock buffer
placed after its leaf added a stage that no register has. A copy of the leaf
driver, fed from the leaf driver's input and placed at the pin, drives the
long wire with the same depth as the registers (B1). The skew fell from
0.556 to 0.436 ns.

In B4 the registers stayed at their SRAM pins, deep in the channels. The
tree then had to reach into every channel, the mean arrival rose by 0.5 ns,
and XB6's write registers came 0.6 ns behind the rest::

    insertion (latest arrival)         4.853 ns at u_core.g_xtr_bank[6].u_bank.u_sram.u_macro/clk0 (limit 4.50)
    skew over all sinks                0.824 ns (limit 0.60)

So the blockages stay over the channels through legalization, and the
legalizer moves most of those registers to the band's edge, as it did in
release 1.0 (291 of 436 on SRAM outputs more than 60 um from their pins).

In B6 the latest sinks are lane registers behind their clock gates (lane 3's
outer engine, 4.111 ns), and the earliest are CB3's read registers, which
stayed in the channel beside their pins (3.760 ns). The trunk runs down the
strip, where the tree builder can place its inverters, so no clock net
reached the ECO stage's 0.43 ns limit and no inverter pair was needed.

Setup margin
------------

The path that closed release 1.0 at +0.036 ns, from lane 1's window buffer
read to the outer backward pass's odd-step sums
(``u_buffer.read_data[11]`` to ``u_outer.b2_sum[17][6]``), has +0.776 ns in
B6 at the flow's extraction. Its logic is the same: two inverters, seven
full adders (6.8 ns of its 8.4 ns) and an XOR. In release 1.0 its two
registers stood 1,161 um apart (Manhattan, at placement) and the net from
the read register took four inverters. In B6 they stand 480 um apart and two inverters
serve. The placer put lane 1's outer engine nearer its window buffer (their
median x 449 um apart, against 808 um in release 1.0). The adder chain is the RTL's, which is frozen.

The worst path in B1 was lane 2's forward metric loop (``alpha[0][0]`` to
``alpha[0][8]``, +0.127 ns): a nine-bit ripple adder of one-size full adders
with launch and capture on different leaves of the lane's gated tree. A1
and B1 differ only in one SRAM clock pin's driver, and their worst slack
moved by 0.18 ns. The repairs after the tree and after global routing
therefore keep 0.3 ns in hand (``POST_CTS_SETUP_MARGIN``). Set for every
stage (B2), the margin also changed the netlist before placement, and that
placement did not route globally.

Global routing took the worst slack from +0.50 to +0.17 ns in B3, where its
repair aimed at zero; with the margin there too it ends at +0.25 ns before
detailed routing in B6. Sign-off reads +0.363 ns in B6, on lane 5's forward
pass into its odd-step sums (``u_outer.f1_apriori[1][0]`` to
``u_outer.f2_sum[17][6]``), the twin of release 1.0's worst path, and
+0.414 ns on lane 2's metric loop. The two ECO rounds that B6 added to B5e
resized or moved 9 instances and changed the worst setup slack by less than
1 ps. The margin covers twice the 0.18 ns by which a change to the tree
moved the metric loops between A1 and B1.

Capacitance and slew
--------------------

In B3 CB4's ``dout0[6]`` carried 27.86 fF at sign-off's extraction against
the SRAM's 27.56 fF, where the flow's extraction gave 23.5 fF. The read
register stands 106 um from the pin, moved there by the legalizer, and
repair had sized it up. ``CAP_MARGIN = 20`` makes repair keep every net 20%
below its driver's limit, and the net passes in B5e.

The ECO stage splits a long net with a buffer halfway, and that buffer can
need a larger size in the next round. After three rounds B5e kept one pin at
0.498 ns, which sign-off's extraction read as 0.530 ns. With five rounds
B6 ends with no pin over 0.40 ns. The stage also met a net of the scan
enable tree, whose buffers the flow keeps from repair, and now lifts that
hold for its own edit and sets it again.

Comparison with release 1.0
---------------------------

Placement and tree figures use ideal or propagated clocks with placement
parasitics at ss; global-route figures are the flow's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (db5e925)
     - B6 (febe38b)
   * - die
     - 2,880 x 2,413.6 um, 6.951 mm2, 1.193 : 1
     - 3,008.8 x 2,315.68 um, 6.967 mm2, 1.299 : 1
   * - utilization at the start of placement
     - 54.9%
     - 55.0%
   * - worst slack and TNS after placement
     - -2.76 ns, -28.39 ns
     - -0.90 ns, -12.79 ns
   * - worst slack after the tree and its repair
     - +0.281 ns
     - +0.470 ns
   * - global route wire length
     - 9,290,374 um
     - 10,145,640 um
   * - gcell edges over the adjusted capacity (all with free tracks)
     - 1,108 (1,161 tracks)
     - 2,827 (3,229 tracks)
   * - tightest area, share of the die above 100%
     - 118% at (14, 1035) um, 2.5%
     - 123% at (621, 1449) um, 8.9%
   * - worst slack after global routing and repair
     - +0.04 ns
     - +0.25 ns
   * - pins over 0.40 ns in the ECO stage's first round
     - 63
     - 169
   * - router violations
     - 0
     - 0
   * - insertion, skew, port spread
     - 4.168, 0.448, 0.177 ns
     - 4.111, 0.352, 0.026 ns

The wider die adds 9% of wire, and the crowding is higher. The tightest
area lies north of XB6's northeast corner, where the strip's logic, the
mouths of CB0 and CB1 and XB6's port 1 bus meet. It stood there in every
run from A1 on (119 to 123%), and detailed routing clears it without a
violation. We have not moved XB6 to open it.

Not checked here
----------------

The runs above ran sign-off's slack and electrical checks only. The whole
sign-off, the own checks other than the clock and floorplan checks, and the
equivalence of the final netlist belong to the release run (run 11).
