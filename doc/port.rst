Kanab-FEC port note
===================

The decoder is built from one RTL for two kits. Only the SRAM and clock-gate
wrappers are chosen per kit (``rtl/sky130`` and ``rtl/ihp``), and everything
else in ``rtl/`` is shared. The sky130 build is the product. The IHP SG13G2
build is kept as a synthesis reference for the design that shipped on that
kit, and is never laid out. The steps and the tools that run them are listed
in ``tools/README.rst``.

This note describes release 1.3, whose figures come from its release run
(run 15, a clean clone of commit 3cdd823). Releases 1.1 (385d218), 1.2
(f92b459) and 1.2.1 (3e1a003) stand at their commits with their own port
results.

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

.. list-table:: Synthesis in the release run
   :header-rows: 1

   * - figure
     - sky130
     - IHP SG13G2
   * - cells
     - 89,275
     - 143,517
   * - registers
     - 25,573
     - 25,573
   * - area with the macros
     - 5.114 mm2
     - 4.479 mm2
   * - slack by the synthesis estimate
     - 0.11 ns
     - 0.13 ns

Both syntheses keep every register by name and polarity, so the two
netlists hold the same 25,573 registers.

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

``make port-result`` in the release run, which synthesizes the IHP netlist
and compares it with the synthesized sky130 netlist of the same run.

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
     - 2,728
     - 2,728
     - identical
   * - ``test=bus_reset``
     - 1,496
     - 1,496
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
     - 2,728
     - 2,728
     - identical

Every run ended in ``BENCH PASS`` on both netlists, and the check printed
``PORT RESULT PASS`` for 41,248 identical words in 12 of 12 runs. The runs
without words still compare their bus reads and ``irq``. The release run
logs no time for the target. By the build's file times it ended 6 minutes
after the reset check before it, with two runs at a time, each on two
threads.

The same target then inverts bit 0 of the first IHP word of
``test=workload`` and compares again, which must fail on that word alone
(``make port-result-bad`` runs only this step)::

    test=workload: record 1
      sky130 PORT WORD 37870 0000 084cad97
      ihp    PORT WORD 37870 0000 084cad96
    ...
    39904 identical words in 11 of 12 runs
    PORT RESULT FAIL

What the comparison leaves out
------------------------------

- Cells have no delay, so the result says nothing about timing.
- Both SRAM models return the old word when one port reads an address that
  the other port writes in the same cycle. Neither macro defines that case
  (RM_IHPSG13_2P_512x32_c2_bm_bist datasheet, Introduction), so the
  comparison can't show a difference there.
- Runs start from unknown values, not from the random start states of
  sign-off's gate-level runs.
- Both netlists are taken from synthesis, before the flow puts the
  registers on scan chains, so the scan path is not compared.
