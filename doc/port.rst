Kanab-FEC port note
===================

The decoder is built from one RTL for two kits. Only the SRAM and clock-gate
wrappers are chosen per kit (``rtl/sky130`` and ``rtl/ihp``), and everything
else in ``rtl/`` is shared. The sky130 build is the product. The IHP SG13G2
build is kept as a synthesis reference for the design that shipped on that
kit, and is never laid out. The steps and the tools that run them are listed
in ``tools/README.rst``.

Both builds run the same synthesis script on ``constraints/func.sdc``. The
clocks, uncertainties, the 5% OCV derate, the port budgets, the loads, the
reset and crossing exceptions and the case analysis are the same text in
both. Both libraries count time in ns and capacitance in pF, so
``set_load 0.010`` is 10 fF in each.

What differs from the reference
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - item
     - sky130 (the port)
     - IHP SG13G2 (reference)
     - reason
   * - SRAM macro, in ``fec_sram_512x32``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, one read-write and one read
       port, active-low selects, write mask tied high
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A read-write with its bit
       mask tied high, port B read only, BIST inputs off, both delay pins
       tied high
     - Each kit's 512 x 32 macro with a read-write and a read port, which the
       bank map needs. The IHP delay pins are tied high as the macro's
       datasheet requires.
   * - unused port of the channel banks
     - port 1 with ``clk1`` tied low and ``csb1`` held high
     - port B with ``B_CLK`` on the clock and ``B_MEN`` held low
     - The channel banks read and write through port 0 alone. On sky130 the
       port 1 clock pin sits on the macro edge farthest from the bank
       registers, and before it was tied it set the latest arrival of the
       tree, 4.109 ns at ``u_core.g_chan_bank[3].u_bank.u_sram.u_macro/clk1``
       in the layout of run 06 (61a416a). The reference is never laid out
       and has no tree to shorten. The extrinsic banks use port 1 in both
       builds.
   * - clock gate, in ``fec_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_4``
     - ``sg13g2_slgcp_1``
     - Each kit's latch-based gate with a scan test enable.
   * - standard cells
     - sky130_fd_sc_hd
     - sg13g2_stdcell
     - The kit of each build.
   * - timing corner of the cells
     - ss, 1.60 V, 100 C
     - slow, 1.08 V, 125 C
     - sky130 is closed at the specification's corner. The IHP kit has no
       slow view at 100 C, so the reference uses its slow corner.
   * - SRAM timing view
     - typical, 1.8 V, 25 C, the only one the kit has, in a copy without
       its 0.04 ns slew limit on the address and mask pins
     - slow, 1.08 V, 125 C, as the kit gives it (0.595 ns and 1.0 ns on its
       pins)
     - No sky130 cell reaches 0.04 ns. Both builds are held to the shared
       ``set_max_transition 0.5``, which is also tighter than every limit of
       the IHP view.
   * - SRAM derate, 0.90 early and 1.10 late
     - on a typical view
     - on a slow view
     - The line is shared, and its reason (a typical-only view) holds on
       sky130 alone. On the reference it only adds margin.
   * - port driver (``set_driving_cell``)
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - The specification names the sky130 buffer. A driving cell must come
       from a library that synthesis reads, so the reference takes its
       kit's buffer of the same strength.
   * - SRAM master named in the constraints
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - The derate lines find the SRAM by its master. The constraints hold
       the sky130 names, and the reference synthesis sets both names before
       it reads them.
   * - LEF for the wire estimate
     - the flow platform's technology and cell LEF, and a copy of the SRAM
       LEF with an antenna gate area of 0.06 um2 on every input
     - the kit's technology, cell and SRAM LEF
     - sky130 synthesis reads the LEF that the layout uses. The antenna
       area matters only to the layout's antenna check. The reference is
       never laid out.
   * - cells kept out
     - ``probe_p_8``, ``probec_p_8``, ``lpflow_*``
     - ``sg13g2_lgcp_1``, ``sg13g2_sighold``, ``sg13g2_dfrbp_2``
     - Each list is the one that OpenROAD-flow-scripts' platform for the kit
       keeps out. The IHP list leaves ``sg13g2_slgcp_1`` usable because the
       clock-gate wrapper instantiates it.
   * - checks beyond synthesis
     - shift mode (``constraints/shift.sdc``), hold at the fast corner, the
       layout flow's settings and the sign-off configuration
     - none
     - The reference is never laid out, so only its synthesis at the slow
       corner in functional mode is compared.

Synthesis results
-----------------

.. list-table:: Synthesis at commit a61a452
   :header-rows: 1

   * - figure
     - sky130
     - IHP SG13G2
   * - cells
     - 88,626
     - 143,394
   * - registers
     - 25,534
     - 25,534
   * - area with the macros
     - 5.111 mm2
     - 4.473 mm2
   * - slack by the synthesis estimate
     - 0.15 ns
     - 0.05 ns

Both syntheses keep every register by name and polarity, so the two
netlists hold the same 25,534 registers.

Bit-identical output
--------------------

We run all twelve bench runs of ``design.json`` on each netlist in the
simulator with the same seed and plusargs, and compare what leaves the ports.
A monitor is bound into the bench (``tools/port_monitor.sv``), so the bench
itself is unchanged. It prints one record for each of these:

- a frame-store word taken with ``fs_valid`` and ``fs_ready`` high, with its
  ``dec_clk`` edge, ``fs_addr`` and ``fs_data``
- a completed AHB read, with its ``hclk`` edge, address and ``hrdata``
- a change of ``irq``

The streams are compared record for record, edge counts included, so a word
that leaves one cycle late is a difference too. A run fails when the
simulator exits non-zero or times out, when its last bench line is not
``BENCH PASS`` or an ``ERROR`` is printed, when its stream is missing or cut
short, or when a record differs. The whole check also fails if no word at
all was compared.

The simulation models are the following, with cells without delay and both
netlists started from unknown values in four states.

.. list-table::
   :header-rows: 1

   * - part
     - sky130
     - IHP SG13G2
   * - cells
     - the kit's Verilog with ``FUNCTIONAL`` and an empty ``UNIT_DELAY``
     - made at run time from the slow Liberty by Yosys' ``read_liberty``,
       as sign-off's gate-level runs take them, since the kit's Verilog cells
       do not run in Verilator; the clock gates, whose state table that
       reader skips, are written from their Liberty pin roles
   * - SRAM
     - ``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv``, as sign-off uses
     - the kit's own functional model

Results
-------

``make port-result`` in the release run of ``make signoff`` from a clean clone
of release 1.1 (commit 385d218, ``runs/11``), which also synthesizes both
netlists. Release 1.0 (db5e925, ``runs/09``) gave the same words.

.. list-table::
   :header-rows: 1

   * - run
     - words, sky130
     - words, IHP
     - result
   * - ``test=workload``
     - 1,344
     - 1,344
     - identical
   * - ``test=formats``
     - 6,728
     - 6,728
     - identical
   * - ``test=frames``
     - 20,040
     - 20,040
     - identical
   * - ``test=stalls``
     - 1,904
     - 1,904
     - identical
   * - ``test=bus``
     - 0
     - 0
     - identical
   * - ``test=dec_reset``
     - 1,936
     - 1,936
     - identical
   * - ``test=bus_reset``
     - 704
     - 704
     - identical
   * - ``test=both_resets``
     - 1,056
     - 1,056
     - identical
   * - ``test=sweep_dec``
     - 0
     - 0
     - identical
   * - ``test=sweep_bus``
     - 0
     - 0
     - identical
   * - ``test=stalls,seed=2``
     - 1,904
     - 1,904
     - identical
   * - ``test=dec_reset,seed=3,test_mode=1``
     - 1,936
     - 1,936
     - identical

Every run ended in ``BENCH PASS`` on both netlists, and the check printed
``PORT RESULT PASS`` for 37,552 identical words. The runs without words
still compare their bus reads and ``irq``. With two runs at a time, each on
two threads, and both syntheses, the target took 3 min 19 s at 1b5e228; its
time in the release run was not taken apart from the other own checks.

The same target then inverts bit 0 of the first IHP word of
``test=workload`` and compares again, which must fail on that word alone
(``make port-result-bad`` runs only this step)::

    test=workload: record 1
      sky130 PORT WORD 37870 0000 084cad97
      ihp    PORT WORD 37870 0000 084cad96
    ...
    36208 identical words in 11 of 12 runs
    PORT RESULT FAIL

Release 1.2
-----------

Release 1.2 is release 1.1 with the descriptor threshold ECO
(``runs/12_release_1_2_eco.rst``). No constraint changed: both modes use
``constraints/func.sdc`` and ``constraints/shift.sdc`` as released in 1.1,
and the ECO's sign-off configuration names the same files, limits, corners
and port figures. The IHP reference is synthesized again from the patched
RTL (``make eco-synth-ihp``, with the release's own rules): 143,168 cells,
25,570 registers and 4.48 mm2 with the macros, worst slack -1.80 ns with
ideal clocks and fan-out wires and +0.09 ns by synthesis's estimate of a
layout. ``make eco-port-result`` compares it with the ECO's final netlist,
scan chains included, over the twelve runs of the patched bench, the
threshold runs among them:

.. list-table::
   :header-rows: 1

   * - run
     - words, sky130
     - words, IHP
     - result
   * - ``test=workload``
     - 1,344
     - 1,344
     - identical
   * - ``test=formats``
     - 6,728
     - 6,728
     - identical
   * - ``test=frames``
     - 21,096
     - 21,096
     - identical
   * - ``test=stalls``
     - 1,904
     - 1,904
     - identical
   * - ``test=bus``
     - 264
     - 264
     - identical
   * - ``test=dec_reset``
     - 2,200
     - 2,200
     - identical
   * - ``test=bus_reset``
     - 704
     - 704
     - identical
   * - ``test=both_resets``
     - 1,056
     - 1,056
     - identical
   * - ``test=sweep_dec``
     - 0
     - 0
     - identical
   * - ``test=sweep_bus``
     - 0
     - 0
     - identical
   * - ``test=stalls,seed=2``
     - 1,904
     - 1,904
     - identical
   * - ``test=dec_reset,seed=3,test_mode=1``
     - 2,200
     - 2,200
     - identical

``PORT RESULT PASS`` for 39,400 identical words in 12 of 12 runs, in the
release run of release 1.2 (``runs/13``). The ECO layout of 7526267 (run 12,
run A, before the clock branch fix) gave the same words in the working
build, where the target took 7 min 34 s with both syntheses. The threshold runs add words in ``frames``
(the decoded threshold frames), ``bus`` (case 2 decoded at 502) and the two
``dec_reset`` runs.

What the comparison leaves out
------------------------------

- Cells have no delay, so the result says nothing about timing.
- Both SRAM models return the old word when one port reads an address that
  the other port writes in the same cycle. Neither macro defines that case
  (RM_IHPSG13_2P_512x32_c2_bm_bist datasheet, Introduction), so the
  comparison can't show a difference there.
- Runs start from unknown values, not from the random start states of
  sign-off's gate-level runs.
- ``scan_en`` stays low, so the scan path is not compared.
