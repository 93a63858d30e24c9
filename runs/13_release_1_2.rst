Run 13: release 1.2
===================

Release 1.2 is commit f92b459: release 1.1 (385d218) with the descriptor
threshold ECO of run 12. ``make signoff NUM_CORES=8`` ran in a clean clone of
f92b459, with an empty ``HOME`` and the specification's lock beside the
clone. It rebuilt release 1.1 from the RTL to GDS, signed it off
(``signoff/kanab_fec.toml``, recorded), ran release 1.1's own checks, then
applied the patches to a copy of the sources, synthesized it, ran the ECO on
release 1.1's routed database, signed the ECO off
(``signoff/kanab_fec_eco.toml``, recorded) and ran the own checks on the ECO
layout. It ended with exit 0 after 6,420 s (107 minutes). The machine was
shared during its first hour: ``.ci/run`` in another clean clone of f92b459
for 43 minutes, ``make eco-views`` in the working build for 25 minutes, and
there also the ECO's clock check, its equivalence proof and bad input and
the threshold mutants.

Rebuilt layouts
---------------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in the release clone
     - equal to
   * - release 1.1 ``6_final.v``
     - ``541bebf0f234b5e2a7b0cae084b5773e442fe65b22d3282fd72c882b1ad5bc4b``
     - the clean clone of 385d218 and the working build (run 12)
   * - release 1.1 ``6_final.def``
     - ``2cf3e19d3e1e0de86f7cc63333acbb9b240ff3e2bbc74ceb8e404c6e8a3b6412``
     - the same
   * - release 1.2 ``6_final.v``
     - ``cd561e51f2b6a7576774f64a3819fafd9f8c8ed5af602d0e8f5767bcc1be30fd``
     - the working build at f92b459 (run 12, F3)
   * - release 1.2 ``6_final.def``
     - ``1bac5064e7dd0ce4b80a2467d195a0c42de59b64f0cd0335a5ffd2132cad5c84``
     - the same

The command gave for release 1.1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 615 s
    PASS  gatesim      24 of 24 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  lvs          10 of 10 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 2597 s
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and for the ECO::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  electrical   19 of 19 items passed, 566 s
    PASS  slack        42 of 42 items passed, 577 s
    PASS  gatesim      24 of 24 items passed, 695 s
    PASS  frozen       5 of 5 items passed, 701 s
    PASS  clocks       16 of 16 items passed, 843 s
    PASS  rtl          6 of 6 items passed, 976 s
    PASS  ir           2 of 2 items passed, 1097 s
    PASS  lvs          10 of 10 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 2633 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS kanab_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: cells_added=352 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=995

The own checks printed, for release 1.1 and then for the ECO::

    release 1.1
    insertion (latest arrival)         4.111 ns (limit 4.50)
    skew over all sinks                0.352 ns (limit 0.60)
    largest port offset from the mean  0.026 ns (limit 0.200)
    CLOCK TREE PASS
    21 passed, 0 failed
    SCAN SHIFT PASS
    RESET X PASS (RTL), RESET X PASS (netlist)
    37552 identical words in 12 of 12 runs
    PORT RESULT PASS
    release 1.2
    insertion (latest arrival)         4.112 ns (limit 4.50)
    skew over all sinks                0.351 ns (limit 0.60)
    largest port offset from the mean  0.028 ns (limit 0.200)
    CLOCK TREE PASS
    21 passed, 0 failed
    SCAN SHIFT PASS
    RESET X PASS (RTL), RESET X PASS (netlist)
    39400 identical words in 12 of 12 runs
    PORT RESULT PASS

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, moved, resized (sign-off)
     - 
     - 352, 3, 0, 0
   * - nets rerouted (sign-off)
     - 
     - 995
   * - setup slack, worst mode and corner
     - +0.363 ns (func at ss; shift +7.702 ns)
     - +0.363 ns (func at ss; shift +2.950 ns)
   * - hold slack, worst mode and corner
     - +0.122 ns (ff)
     - +0.122 ns (ff)
   * - ``dec_clk`` insertion and skew (own check, ss)
     - 4.111 ns, 0.352 ns
     - 4.112 ns, 0.351 ns
   * - port-register spread: ``dec_clk`` (own check), ``dec_clk`` and
       ``hclk`` (sign-off)
     - 0.026 ns; 0.140 ns and under it
     - 0.028 ns; 0.141 ns and 0.127 ns
   * - mean clock arrival at the port registers, ss: ``dec_clk``, ``hclk``
     - 4.085 ns, 0.894 ns
     - 4.089 ns, 1.084 ns
   * - clock slew at typical (sign-off)
     - 123 ps
     - 130 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power at the workload, SRAMs counted twice (estimate)
     - 421.6 mW
     - 422.0 mW
   * - static IR drop, worst rail (estimate)
     - 1.05% (18.9 mV)
     - 1.05% (18.9 mV)
   * - signal wire length
     - 7.39 m
     - 7.45 m
   * - synthesized and placed cells
     - 88,612 and 145,651
     - 88,484 and 146,006
   * - registers and scan chains
     - 25,534; 217 to 1,688 flops
     - 25,570; 241 to 1,699 flops
   * - frame cycles, format 11
     - 39,189
     - 39,189

Equivalence, views and CI
-------------------------

``make eco-equivalence`` in the release clone after the run proved the
ECO's final netlist equal to the patched RTL (EQUIVALENT, exit 0; the target
took 56 s), in strict mode with registers free, ``scan_en`` held at 0 and
the reference's x taken as any value. On the same netlist in the working
build, ``make eco-equivalence-bad-output`` reported its bad input different
(NOT-EQUIVALENT, exit 1, 152 s), as it must.

``make eco-views NUM_CORES=4`` ran in the working build at f92b459, whose ECO
netlist and DEF have the SHA-256 above, beside the release run: exit 0 after
1,495 s, 72 checks and read-backs passing, the hand-off constraints giving
sign-off's worst setup and hold in all 12 mode and corner pairs (48 figures,
largest gap 0.04 ps). 115 of the 131 data inputs reach a check in the
timing views, against 89 in release 1.1, since every ``hwdata`` bit is now
read. ``make views`` was not run again: release 1.1's layout is the one of
run 11, bit for bit.

``.ci/run`` ran in another clean clone of f92b459, with an empty ``HOME`` and
the lock beside it, while the release run and the views run shared the
machine: exit 0 after 2,557 s (43 minutes), all 19 steps passing
(``function`` 354 s, ``route`` 369 s, ``layout`` 707 s, ``eco_layout`` 91 s,
``eco_layout_checks`` 191 s). The two threshold mutant steps were added
after it (e0b8dcc). A clean clone of 177d6f5 then ran ``.ci/run`` alone on
the machine: exit 0 after 2,147 s, 20 steps passing and
``eco_threshold_mutants`` open as listed (137 s; its bad input 69 s).

The configuration copy's crossing passed sign-off's crossings check under
the existing entries, 101 crossings against 89 in release 1.1 (the 12 new
bits). The ECO's structure check passed with its own 14 listed unread
inputs (40 in release 1.1's). runs/signoff.csv holds both configurations'
recorded figures from this run.
