Run 15: release 1.3
===================

Release 1.3 is laid out anew from the RTL. ``rtl/`` now holds release 1.2's
descriptor threshold, which release 1.2 added as an ECO, and three repairs:

- Both copies between the clocks load their held word on one edge and offer
  it on the next, so a reset that clears the source registers inside the
  window of a load edge is already holding the offer low one edge later
  (R16, R17). The settings copy makes no copy while ``hresetn`` is low.
- The counter copy's bus side resets its acknowledge high, so after a bus
  reset the decoder loads the current counts before the bus side takes any
  (R18).
- The outer engine's checks are off while the decoder is in reset, and the
  metric range check skips the pass start edge (R19). The synthesized
  netlist is the same as without the change.

The new figures of the copies need each reset to last two cycles of the
other clock as well (R20). ``make signoff`` now signs off one configuration.

Layouts A to D
--------------

Every layout was built with ``make finish`` at 8 threads, about 6 minutes
from the netlist.

- A, at 89e11ff. The slew stage ended its fifth round with one net, rerouted
  in that round, at 0.554 ns against 0.5 ns, and stopped the flow. The stage
  now allows seven rounds (93ab3d0) and ends with no pin over 0.40 ns.
- B, at e4d8614 (the RTL of release 1.3). ``make clock-check`` failed::

      insertion (latest arrival)         4.769 ns at u_core.g_lane[0].u_lane.u_buffer.entries[21][0]$_DFFE_PP_/CLK (limit 4.50)
      fault: dec_clk: insertion 4.769 ns over 4.5 ns

  Release 1.1, rebuilt from 3e1a003 in a clean clone on the same machine,
  gave run 14's SHA-256 for both its netlist and DEF, so the tools had not
  changed. Its tree had 20 levels and B's 24, and the clock path to the
  latest sink ran through 8 levels above lane 0's gate and 8 below it,
  against 6 and 6. The lane gates stood 500 to 1,800 um from the centre of
  their registers, which spread over most of the band, and lane 5's gated
  tree was 10 levels deep. A whole sign-off run on B in the working build
  passed 25 checks up to LVS (mutants 27 of 30 and 16 of 20) and was
  stopped during DRC when B was replaced.
- C, at 6cb450d. All eleven clock gates were moved to the centre of their
  registers before the tree: 15 levels and 3.961 ns of insertion. A clean
  clone's ``make signoff`` of C failed electrical on four clock pins, and
  was stopped after LVS::

      fail slew/func/ss_100C_1v60: 4 pins over; worst clkbuf_1_0_0_dec_clk/A 0.5465 ns (at most 0.5), u_packer_gate.u_cell/CLK 0.5211 ns (at most 0.5)

  The flow's own extraction read those pins at 0.402 to 0.419 ns, under the
  slew stage's clock bound of 0.43 ns. The loader's and packer's gates had
  come to share one leaf net 2.4 mm long. With a clock bound of 0.36 ns the
  stage split that net seven times without bringing it under 0.40 ns.
- D, at 3cdd823. Only the eight lane gates move. The tree has 18 levels,
  the slew stage splits no clock net, and sign-off's parasitics,
  electrical, slack and clocks checks passed on D in the working build
  before the release run.

.. list-table::
   :header-rows: 1

   * - layout
     - tree levels
     - insertion (ns)
     - skew (ns)
     - ``dec_clk`` port spread (ns)
     - sign-off electrical
   * - release 1.1 (3e1a003 rebuilt)
     - 20
     - 4.111
     - 0.352
     - 0.026
     - passes (run 14)
   * - B
     - 24
     - 4.769
     - 0.351
     - 0.193
     - passes
   * - C
     - 15
     - 3.961
     - 0.328
     - 0.134
     - fails, 4 clock pins
   * - D (release 1.3)
     - 18
     - 3.990
     - 0.321
     - 0.027
     - passes

Release run
-----------

``make signoff NUM_CORES=8`` ran in a clean clone of 3cdd823, with an empty
``HOME`` and the specification's lock beside the clone. For part of the
time the hand-off views and the equivalence check's first bad input ran on
the same layout in a working build beside it. It ended with exit 0 after 3,823 s (64 minutes); with one level
in place of release 1.1 and its ECO it takes about half of run 14's time. Its
final netlist and DEF have the SHA-256 of layout D in the working build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``6_final.v``
     - ``f05ddc677fc772f9e281c245cf197c79b533f022991da61dee95d3e58d20259d``
   * - ``6_final.def``
     - ``8318ec552c75e8a64227173b21de5e8c6108cd73a703c96a38bf7d1fdf134410``

Sign-off::

    PASS  bench        16 of 16 items passed, 195 s
    PASS  coverage     4 of 4 items passed, 486 s
    PASS  electrical   19 of 19 items passed, 585 s
    PASS  slack        42 of 42 items passed, 607 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  clocks       16 of 16 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1179 s
    PASS  lvs          10 of 10 items passed, 1945 s
    PASS  drc          3 of 3 items passed, 3039 s
    figures: bench_frame_cycles=39189 bench_reset_to_first_beat_cycles=4 synth_cells=89261 ...
             setup_slack_ns=0.38183 hold_slack_ns=0.1247
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that followed::

    CLOCK TREE PASS
    PASS utilization: 54.7% at the start of placement (1.347 mm2 of cells in 2.461 mm2 of rows)
    PASS signal_layers: pins and wires stay on met1 to met4
    PASS scan_chains: 16 chains of 243 to 1689 flops
    SCAN SHIFT PASS
    RESET X PASS
    41248 identical words in 12 of 12 runs
    PORT RESULT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1, ECO layout (run 14)
     - release 1.3 (run 15)
   * - setup slack, func at ss / shift at ss
     - +0.363 / +2.950 ns
     - +0.382 / +7.493 ns
   * - hold slack at ff
     - +0.122 ns
     - +0.125 ns
   * - synthesized cells, placed cells
     - 88,484, 146,006
     - 89,261, 134,173
   * - wire length
     - 7.45 m
     - 7.29 m
   * - ``dec_clk`` insertion, skew (own check)
     - 4.112, 0.351 ns
     - 3.990, 0.321 ns
   * - port spread, own check and sign-off (``dec_clk``; ``hclk``)
     - 0.028, 0.141; 0.077, 0.127 ns
     - 0.027, 0.122; 0.017, 0.011 ns
   * - static IR drop (VSS)
     - 1.05% at 422.0 mW
     - 1.05% at 420.7 mW
   * - coverage, lines and branches
     - 1,369 and 512 of as many
     - 1,386 and 517 of as many
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - port result
     - 40,720 words
     - 41,248 words

The mutant draw left seven survivors. Six are those of releases 1.1 and 1.2
under new numbers, for the reasons in the verification notes. The seventh,
14, makes the settings copy's bus side raise its acknowledge on the edge
that loads ``held``, which in a zero-delay bench only makes the copy one
``hclk`` cycle faster; ``fec_regs_reset_tb`` catches it since 4c3d8f3, where
a ``dec_clk`` edge falls between the load edge and the reset's late arrival,
and it is a bad input of ``make unit-bad``.

Not run in the release run, and where they ran instead:

- The hand-off views, ``make views views-check`` in the working build on
  layout D (same SHA-256): 72 checks pass, the constraints' worst setup and
  hold equal sign-off's in 12 of 12 mode and corner pairs within 0.075 ps.
- CI, ``.ci/run`` in a clean clone of 5d58da5 (release 1.3's RTL, flow and
  benches with later documents), alone on the machine: exit 0 in 1,557 s,
  28 steps passing, among them the equivalence check (EQUIVALENT in 49 s),
  its second bad input (reported different in 189 s), the layout's
  constraint, macro, grid, routing and slack checks, 8 of 8 threshold
  mutants, both lane mutant proofs and the eight unit benches with their
  14 bad inputs. Its layout has the release run's SHA-256.
- ``make equivalence-bad`` on layout D in the working build: no answer after
  more than 840 s of its 1,200 s budget (exit 2), still a listed miss.
- The second mutant draw (seed 2) was not run on release 1.3.
