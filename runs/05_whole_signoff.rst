Run 05: full scan, routed, whole sign-off
=========================================

Commits 1b5e228 (whole run, ``signoff run signoff/kanab_fec.toml --record``,
58 minutes, recorded in ``runs/signoff.csv``) and f0049c0 (the layout that
ships, partial run of every layout, timing, power and netlist check, 14
minutes). Both with full scan, the committed clock tree and the reset and
scan-enable trees. Every SRAM figure rests on the typical-only model.

Path to this layout
-------------------

- Scan first came with a 28-buffer chain on the decoder reset, -1.9 ns of
  recovery at ss. The reset nets now get a buffer tree by location after the
  first global placement (``flow/reset_tree.tcl``).
- With scan flops the tree builder kept to one buffer family and gave 5.0
  to 5.4 ns of insertion. A tree of clock inverters gives 3.7 to 3.9 ns.
- A 10 ns output budget on the idle scan outputs in functional mode could not
  be met against the 10 ns clock; they now carry the decoder's 4.5 ns.
- The equivalence check of one layout found three SRAM clock pins on a lane's
  gated clock. Only leaves of the free clock may take SRAM pins now.
- Sign-off's reader stopped on a reset tree net named like its buffer.

Whole run at 1b5e228
--------------------

27 checks passed, among them bench, coverage (100% of lines and branches),
gatesim (24 runs), equiv, rtl, crossings, structure, slack (42 items),
clocks, power (388 mW, 162 mW of it the SRAMs' 6 mW each), ir (1.07%), grid,
routing, antenna, drc (3,531 s) and lvs. Two failed::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 7 pins over; worst _039332_/A
                       0.5631 ns (at most 0.5), u_core.g_lane[7].u_lane.u_outer.partial_next[19]$_DFFE_PP_/D 0.563 ns
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
                       note: survivor 0 (all): rtl/fec_descriptor.sv:218: u_descriptor.done is never reset

Mutant 0 was proved equivalent and replaced in every run before ca8938c
(26 of 30). Since that commit the window buffer's entries are 10,240 named
registers, and the proof does not end within the minute that the check
allows; a clean-clone CI run at dd0fcdb gave the same 25 of 30. The mutant
changes no output (``doc/verification.rst``), so the figure stands in
``signoff/pending`` with that reason.

For the slews, repair now aims 30% under the bound instead of 20%.

Partial run at f0049c0
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1b5e228
     - f0049c0
   * - setup slack, worst of both modes and three corners
     - +0.325 ns
     - +0.553 ns
   * - hold slack
     - +0.113 ns
     - +0.123 ns
   * - pins over the slew bound at ss
     - 7, worst 0.563 ns
     - 3, worst 0.518 ns
   * - clock latency, skew, port skew (sign-off)
     - 4.32, 0.292, 0.095 ns
     - 3.95, 0.241, 0.105 ns
   * - power, static IR drop
     - 388 mW, 1.07%
     - 388 mW, 1.07% at the 78 strap ends of each net
   * - placed cells
     - 89,550
     - 91,810
   * - router violations
     - 0
     - 0

The antenna check now reads the SRAM LEF copy with gate areas and passes.
The three pins left over the bound stand in ``signoff/pending``; a scripted
ECO stage on the routed database is the planned fix. drc, lvs, gatesim,
mutants and rtl were not run again on f0049c0. Its netlist is proved equal
to the RTL by ``make equivalence``, and the scan shift, the reset simulation,
the clock check and the floorplan check pass on it.
