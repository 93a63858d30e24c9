Run 09: release 1.0
===================

Release 1.0 is commit db5e925. ``make signoff NUM_CORES=8``
ran once from a fresh clone of it with an empty ``build/``, and
``make views -j4 NUM_CORES=8`` followed in the same clone.

.. list-table::
   :header-rows: 1

   * - step
     - ended at (UTC)
     - result
   * - synthesis
     - 06:22:38
     - 88,626 cells, 25,534 registers
   * - flow to GDS, with the ECO stage
     - 06:25:09
     - 134,606 placed cells, 0 router violations
   * - whole sign-off run (``--record``), DRC last at 2,654 s
     - 07:09:57
     - SIGNOFF PASS, 29 checks
   * - own checks
     - 07:16:25
     - all pass
   * - ``make signoff`` in all
     - 
     - exit 0, 3,237 s (53 min 57 s)
   * - ``make views``, checks included
     - 
     - exit 0, 514 s

The command gave::

    PASS  slack        42 of 42 items passed, 407 s
    PASS  lvs          10 of 10 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 2654 s
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks printed::

    insertion (latest arrival)         4.168 ns at u_core.g_lane[1].u_lane.u_outer.current[18]$_DFFE_PP_/CLK (limit 4.50)
    skew over all sinks                0.448 ns (limit 0.60)
    largest port offset from the mean  0.177 ns (limit 0.200)
    18 passed, 0 failed
    37552 identical words in 12 of 12 runs
    PORT RESULT PASS

The layout is that of runs 07 and 08. Of the 86 figures in sign-off's
report, 85 equal those of run 07, and the one that differs is the wall time
of the RTL simulation (11.9 s). Every figure in the README's table was
checked against this report and the own checks' output and matches it.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +0.036 ns (func at ss; shift +7.571 ns)
   * - hold slack, worst mode and corner
     - +0.104 ns (ff)
   * - ``dec_clk`` mean arrival at the port registers, ss
     - 4.114 ns
   * - clock skew (sign-off) and port-register spread
     - 0.388 ns, 0.177 ns
   * - clock slew at typical
     - 120 ps
   * - power at the workload, SRAMs counted twice (estimate)
     - 414.4 mW
   * - static IR drop, worst rail (estimate)
     - 1.01%
   * - frame cycles, format 11
     - 39,189
   * - placed cells
     - 134,606

``make views`` ran its own slack check (42 of 42 items, 252 s) and then
71 comparisons and read-backs, all passing. The hand-off constraints gave
sign-off's worst setup and hold in all six modes and corners, with the same
gaps as in run 08 (at most 0.061 ps, at tt).

Not run on the release commit: ``make equivalence`` and its bad inputs,
which ran at da45ae0 on the same netlist (run 08). CI (``.ci/run`` with an
empty ``HOME``) ran on a clean clone of aa4ef4a, the record of this run,
whose build files are those of the release. It passed 13 of 13 steps in
28 min, the equivalence proof in 29 s and its second bad input in 116 s
among them.
