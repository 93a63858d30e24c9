Run 12: the descriptor threshold ECO
====================================

Release 1.2 is release 1.1 (385d218) with one functional change: the
descriptor decision's acceptance bound, fixed at 384 in release 1.1, becomes
the register ``DESC_THRESHOLD`` (``doc/plan.rst``, "Frame handling" and
"Releases"; ``doc/interface.rst``). The change is an ECO on release 1.1's
routed database. Release 1.1's RTL, constraints, configuration and scripts
are unchanged; the RTL and testbench changes are the patches in ``eco/``,
which ``make eco-source`` applies to a copy under ``build/eco/src``.

This record covers the runs that decided the ECO script
(``flow/threshold_eco.tcl``), its sign-off configuration
(``signoff/kanab_fec_eco.toml``) and its targets. The release run is run 13.

Release 1.1 rebuilt
-------------------

The ECO starts from release 1.1's routed database, so ``make`` must rebuild
it bit for bit. The flow was run twice on this machine with
``NUM_CORES=8``: in a clean clone of 385d218 and in the working build at
d7affe7. Both gave the same final netlist and DEF:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, both builds
   * - ``6_final.v``
     - ``541bebf0f234b5e2a7b0cae084b5773e442fe65b22d3282fd72c882b1ad5bc4b``
   * - ``6_final.def``
     - ``2cf3e19d3e1e0de86f7cc63333acbb9b240ff3e2bbc74ceb8e404c6e8a3b6412``

The flow from the RTL to GDS took 5 min 10 s in the clone of 385d218. Run 13
compares the release clone's files with these.

What the ECO does
-----------------

``flow/threshold_eco.tcl`` reads release 1.1's ``6_final.odb`` and finds
every connection by query on register names and ports that survive
synthesis (review finding R10): the ``hwdata`` and address decode of the
register file, the ``hrdata[11:0]`` registers' D pins, the configuration
copy's ``held`` and ``dst_data`` registers and their enables, the
descriptor's ``best_score`` registers, and the net that carries the old
compare's result. It then

- checks, by evaluating the Liberty functions of the three cells that drive
  the old result net, that they compute ``best_score < 384`` at their loads,
  and removes them (``_074226_`` nor3, ``_074227_`` o21ai, ``_074228_``
  nand2); the buffer tree after them stays and takes the new compare's
  output;
- adds 12 field registers with write enable, saturation (any of
  ``hwdata[31:12]``) and hold multiplexers, a read term ORed in at the D
  pin of each ``hrdata[11:0]`` register, 12 ``held`` and 12 ``dst_data``
  registers on the copy's existing enables, and a 12-bit unsigned compare
  built as equal, greater and below terms by nibble (AND-OR form);
- gives the 26 ``hwdata`` ports that the ECO reads and release 1.1 left
  unread an input buffer each;
- clocks the 12 field registers and the 12 ``held`` registers from
  branches of their counterparts' clock nets at the leaves' depth and
  polarity (f92b459). The field registers share the register file's gated
  clock, whose leaves hang on a root inverter fed by the clock gate: a
  ``clkinv_16`` trunk on the root's output, beside the nearest leaf, drives
  the 12 registers itself. The ``held`` registers share an ``hclk`` leaf
  whose driver is fed by another clock inverter: the branch starts at that
  driver's input with a trunk of the driver's cell beside it and a
  ``clkinv_4`` for each cluster of at most two registers within 120 um. The
  12 ``dst_data`` registers take the nearest free ``dec_clk`` leaves, at
  most four new sinks a leaf, never a gated leaf of another unit (R9);
- takes reset and scan enable from their domain's synchronized reset and
  scan enable trees, through a group buffer beside the leaf driver;
- stitches the new registers as scan registers into their domain's chain:
  chain 15 (``hclk``) takes the 12 field registers after
  ``u_regs.ctrl_override_format[2]`` and the 12 ``held`` registers after
  ``u_regs.u_cfg_cross.held[1]`` (217 to 241 flops); chain 0 (``dec_clk``)
  takes the 12 ``dst_data`` registers after
  ``u_loader.beat_is_last_descriptor`` (1,687 to 1,699 flops);
- places the new cells in free sites near their connections with every
  start cell locked (fillers are taken out where needed and the fill is
  redone at the end), and adds a repeater every 350 um on the runs from the
  bus registers to the decoder;
- repairs slew, capacitance and hold on the new nets only, with start cells
  locked and ``dont_touch``, then routes incrementally: global route of the
  437 changed nets (444 at 7526267), detailed route, antenna repair and a check of the
  routed slews of the new drivers (bound 0.38 ns at the flow's extraction),
  resizing until none is over.

The slew stage of release 1.1 (``flow/eco.tcl``) follows with a bound of
0.43 ns (``flow/threshold_eco.mk`` gives the reason), and the flow's finish
and GDS steps run as the flow variant ``eco``. The whole ECO layout stage
takes about two minutes.

Runs that decided the script
----------------------------

Trials T1 to eco3 ran on working builds of release 1.1's database, with
the scripts that landed in 261f28d, a43e2ce and d64a118. Their logs were on
a machine that was replaced; their figures below are the ones recorded at
the time. F1 to F3 and A ran on this machine, with the logs at hand.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T1
     - new cells placed by the detailed placer; the compare as a chain of
       12 multiplexers
     - worst setup slack -7.85 ns: the placer spread the new cells far from
       their connections and the chain was 12 stages deep
   * - T2
     - new cells placed by the script in free row segments near their
       connections; compare as nibble multiplexers
     - two faults of the script's own placer (row segments across blockages
       and the lowest row's y), both fixed; worst setup -0.447 ns on the
       compare
   * - T3
     - compare as equal, greater and below terms in AND-OR form; a four-input
       NOR that was slow at ss replaced by ``or4`` and ``and4bb``
     - setup +0.65 ns at the ECO's own timing
   * - T4
     - slew stage at release 1.1's 0.40 ns after the ECO
     - start nets that the ECO only rerouted came out at 0.400 to 0.409 ns,
       and mending them resized and moved start cells; the ECO's slew stage
       runs at 0.43 ns
   * - T5
     - design repair on the new nets
     - the repair's legalizer moved start cells; start cells are locked and
       ``dont_touch`` around every repair
   * - T6
     - hold repair at the slow corner only
     - hold -0.25 ns on the new input paths at ff; hold is repaired with
       both corners loaded
   * - eco1
     - whole ECO sign-off
     - sign-off's netlist reader refused a cell and a wire both named
       ``eco_threshold_below``; new nets take a ``_net`` suffix and the
       script refuses a name that is already used
   * - eco2
     - whole ECO sign-off
     - frozen ended in an error (sign-off's OpenROAD cannot read laypnr's
       database, so the start is now release 1.1's DEF); electrical failed
       on 32 ``hwdata`` ports without an input buffer; clocks failed on
       43 pins at 216.6 ps of slew at tt (limit 150 ps), the bus registers
       having been hung on existing leaves; power, ir, routing, rtl and sdc
       passed
   * - eco3
     - input buffers, the bus registers' own clock branches and the copy
       spread over free leaves (a43e2ce, d64a118)
     - every check that finished passed (bench 16 of 16, coverage 100%,
       mutants 28 of 30 and 16 of 20, equiv, crossings, electrical 19 of
       19, slack 42 of 42 with setup +0.364 ns and hold +0.122 ns, clocks,
       gatesim 24 of 24) except frozen, which failed because 689 fillers
       were listed under ``except``: sign-off's placement check leaves fill
       out, so they matched no change. drc, lvs, ir, power, routing, rtl and
       goals had not finished when the machine was replaced
   * - F1 (d7affe7)
     - ``except`` lists only the three removed cells;
       ``signoff run signoff/kanab_fec_eco.toml --only frozen,goals``
     - frozen passes (no start cell moved or removed beyond the three; pins,
       pin order and outline unchanged); goals fail: cells added 358
       against the first bound of 220, nets rerouted 997 against 340
   * - F2 (9c4d8de)
     - targets derived from the planned size;
       ``--only lock,design,bench,placement,frozen,goals``
     - all six pass (7 of 7 goal items), in 3 min 50 s
   * - A (7526267)
     - ``make signoff`` in a clean clone, as a release run
     - SIGNOFF PASS for release 1.1 (28 checks; lock not applicable, the
       clone standing without the specification's lock beside it) and for
       the ECO (30 checks, lock included), every own check passing on both
       layouts, exit 0 after 7,266 s. Sign-off's clocks check gave the
       ``hclk`` port registers 0.504 ns from their mean at ss: the 12 field
       registers, which ``hwdata`` feeds, came 0.5 ns after the other port
       registers, because their branch (a trunk on the leaf's input and a
       ``clkbuf_4`` for each pair) was one stage deeper than the leaves.
       The check's own bound for ``hclk`` is 0.75 ns, and the plan's is 2%
       of the period, 0.50 ns: a miss of 4 ps
   * - F3 (f92b459)
     - the branches at the leaves' depth, as described above; a first try
       that fed the field registers' trunk from the clock gate's output put
       0.74 ns of slew on that net and made the slew stage split it, so the
       field registers' trunk takes the root's output instead.
       ``--only lock,design,bench,placement,clocks,slack,electrical,frozen,goals``
     - all nine pass in 10 min 48 s: ``hclk`` port registers 0.127 ns from
       their mean at ss, clock slew 130 ps at tt (limit 150 ps), setup
       +0.363 ns, hold +0.122 ns, 352 cells added, 995 nets rerouted

Targets
-------

The first bounds (220 cells added, 340 nets rerouted) counted the new
function alone and the nets that the ECO itself touches. Sign-off counts
what the layout holds, so the bounds are now derived from the ECO's planned
size, by class of cell. The counts are those of f92b459 (the release); at
7526267 the clock branches held 7 more cells and the repair one fewer (358
in all):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - from
   * - registers
     - 36
     - 12 field, 12 ``held``, 12 ``dst_data``
   * - field write: enable, saturation, hold multiplexers
     - 23
     - 
   * - read terms into ``hrdata[11:0]``
     - 25
     - 
   * - compare
     - 36
     - equal, greater and below terms of three nibbles
   * - copy enables and multiplexers
     - 26
     - 
   * - clock branches, reset and scan enable buffers, scan-in
     - 17
     - two trunks, 7 cluster inverters for the ``held`` registers, 2 reset,
       3 scan enable and 3 scan-in buffers
   * - ``hwdata`` input buffers
     - 26
     - bits that the ECO reads and release 1.1 left unread
   * - planned cells of the change
     - 189
     - 
   * - repeaters on the runs to the decoder
     - 68
     - one every 350 um on 12 ``held`` and the load nets, about 1.8 mm each
   * - design repair on new nets
     - 95
     - slew and capacitance of the long new nets, two of them antenna
       buffers
   * - cells added (sign-off's ``cells_added``; the 6 antenna diodes are not
       counted)
     - 352
     - 

The targets in ``signoff/kanab_fec_eco.toml``:

- ``cells_moved`` and ``cells_resized`` at most 0: no start cell moves or
  changes size.
- ``cells_added`` at most 420: the 352 above with about 19% for a rerun that
  places the new cells differently and so needs other repeaters and repair
  (the bound was set on the 358 of 7526267).
- ``cells_removed`` at most 3: the constant compare's three cells and no
  other.
- ``nets_rerouted`` at most 1,200. The ECO routes 437 nets again (444 at 7526267) by its own
  count (new nets and start nets that gain or lose a pin). Its incremental
  global route left 86 tracks of overflow on those nets (104 at 7526267)
  and rerouted them with the nets around the congestion, leaving 3 gcell
  edges over the adjusted capacity, all with free tracks, and detailed routing rips up
  neighbours in the routing cells it repairs; sign-off counted 997 nets
  whose wiring differs at 7526267 and 995 at f92b459. The bound leaves 20%
  over that; a full reroute would change over 100,000 of the layout's
  150,467 nets.

The picture
-----------

``make eco-picture`` draws the routed layout without signal wires and marks
the 358 added cells (352 and 6 antenna diodes) white and the three removed
cells black (``runs/kanab_fec_eco.png``, from f92b459). The new cells stand in the west
strip, where the register file, the configuration copy and the descriptor
sit, and at the south end of it beside the bus pins; none stands in the
lanes or channels.
