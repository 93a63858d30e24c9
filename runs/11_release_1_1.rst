Run 11: release 1.1
===================

Release 1.1 is commit 385d218, on the outline of run 10 (3,008.8 x
2,315.68 um, 1.30 : 1). ``make signoff NUM_CORES=8`` ran once from a fresh
clone of it with an empty ``build/`` and an empty ``HOME``, and
``make views NUM_CORES=8`` and ``make equivalence`` followed in the same
clone.

A first release run, of 7f62b25, failed. Its netlist held a cell and a wire
both named ``sram_clock_1`` (the far SRAM clock pin's own driver and its
net), which sign-off's netlist reader refused, so rtl, structure, crossings,
equiv, power, ir and gatesim ended in an error while the 19 other checks that
had run passed. It was stopped during DRC. 385d218 names the driver
``sram_clock_1_driver``. The flow then gave the same ECO rounds, global route
and clock figures as before (insertion 4.111 ns, skew 0.352 ns), and
sign-off's slack, electrical, rtl and structure checks passed on the
working build before the release (setup +0.363 ns, hold +0.122 ns).

``make signoff`` ended with exit 0 after 7,916 s (132 minutes). The flow and
the whole sign-off run shared the machine with a check of slack,
electrical, rtl and structure on the working build for its first 40
minutes, so the run took longer than release 1.0's 54 minutes; DRC alone
ran 6,410 s into the sign-off run, LVS 4,069 s. The flow in the clone gave
the working build's final netlist and DEF bit for bit (equal SHA-256).

The command gave::

    PASS  slack        42 of 42 items passed, 1230 s
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  lvs          10 of 10 items passed, 4069 s
    PASS  drc          3 of 3 items passed, 6410 s
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks printed::

    insertion (latest arrival)         4.111 ns at u_core.g_lane[3].u_lane.u_outer.g_step[1].c1_label00[7]$_DFF_P_/CLK (limit 4.50)
    skew over all sinks                0.352 ns (limit 0.60)
    largest port offset from the mean  0.026 ns (limit 0.200)
    21 passed, 0 failed
    SCAN SHIFT PASS
    RESET X PASS
    37552 identical words in 12 of 12 runs
    PORT RESULT PASS

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - release 1.0 (run 09)
     - release 1.1
   * - die
     - 2,880 x 2,413.6 um, 1.19 : 1
     - 3,008.8 x 2,315.68 um, 1.30 : 1
   * - setup slack, worst mode and corner
     - +0.036 ns (func at ss)
     - +0.363 ns (func at ss; shift +7.702 ns)
   * - hold slack, worst mode and corner
     - +0.104 ns (ff)
     - +0.122 ns (ff)
   * - ``dec_clk`` mean arrival at the port registers, ss
     - 4.114 ns
     - 4.085 ns
   * - clock skew (sign-off) and port-register spread (own check)
     - 0.388 ns, 0.177 ns
     - 0.364 ns, 0.026 ns
   * - clock slew at typical
     - 120 ps
     - 123 ps
   * - power at the workload, SRAMs counted twice (estimate)
     - 414.4 mW
     - 421.6 mW
   * - static IR drop, worst rail (estimate)
     - 1.01%
     - 1.05% (18.9 mV, VSS)
   * - signal wire length
     - 6.88 m
     - 7.39 m
   * - frame cycles, format 11
     - 39,189
     - 39,189
   * - synthesized and placed cells
     - 88,612 and 134,606
     - 88,612 and 145,651

The layout has 11,045 more placed cells than release 1.0's: the repairs
that keep 0.3 ns of setup in hand and the capacitance margin add buffers and
larger cells. The worst setup path is lane 5's forward pass into its
odd-step sums (``u_outer.f1_apriori[1][0]`` to ``u_outer.f2_sum[17][6]``),
and the worst hold path is in the iteration controller at ff.

Burn-down by class
------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (run 09)
     - release 1.1
   * - setup at ss
     - +0.036 ns
     - +0.363 ns
   * - hold at ff
     - +0.104 ns
     - +0.122 ns
   * - slew, capacitance, fanout
     - pass, worst slew 0.429 ns
     - pass; one SRAM output over its capacitance limit in run 10 (B3),
       cured by the capacitance margin of repair
   * - antenna
     - pass
     - pass
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - IR drop, worst rail (estimate)
     - 1.01%
     - 1.05%

Views
-----

``make views NUM_CORES=8`` in the same clone ended with exit 0 after
2,839 s. It ran its own slack check (42 of 42 items, 876 s) and then 72
comparisons and read-backs, all passing. The hand-off constraints gave
sign-off's worst setup and hold in all six modes and corners, 48 figures
with a largest gap of 0.03 ps (setup at tt). The IHP reference synthesis
report holds 143,394 cells, 25,534 registers and 4.47 mm2, as in release
1.0.

The equivalence check on the release netlist
--------------------------------------------

``make equivalence`` in the release clone proved the final netlist equal to
the RTL in 77 s, in strict mode with registers free, ``scan_en`` held at 0
and the reference's x taken as any value (the log line has the form quoted
in ``tools/README.rst``).

The two bad inputs ran on the same netlist in the working build (the flow
repeats exactly at eight threads, and the final netlist was the same):
``make equivalence-bad-output`` reported the designs different as it must
(exit 1, 267 s), and ``make equivalence-bad`` ended without an answer after
1,094 s of its 1,200 s budget (exit 2), which stays listed in
``signoff/pending``.

Not run
-------

CI (``.ci/run``) did not run on the release commit before it landed; it
runs on landing. The runs table in ``runs/README.rst`` and
``runs/signoff.csv`` hold this run.
