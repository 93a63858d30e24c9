Runs
====

Every run that decided something has a record here. Figures are at the slow
corner (ss, 1.60 V, 100 C) with 5% OCV, 0.3 ns setup uncertainty and the SRAM
typical view derated 10%, so every path through an SRAM is an estimate.
Placement figures use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area
   * - `01 <01_first_synthesis.rst>`_
     - 49013c2
     - synthesis, sky130 and IHP
     - 
     - 
     - 
     - 
     - 
     - 57,754 (IHP 106,581)
     - 0.908 mm2 of cells
   * - `02 <02_placed_reset_bypass.rst>`_
     - 87a8c65
     - placement
     - -0.60
     - -13.37
     - 
     - 
     - 
     - 87,030 placed
     - 6.18 mm2 die
   * - `02 <02_placed_reset_bypass.rst>`_
     - 9198126
     - placement
     - 0.00 (worst +0.07)
     - 0.00
     - -0.13 (before hold repair)
     - not routed
     - not routed
     - 87,030 placed
     - 6.18 mm2 die, 55.2%

   * - `03 <03_channels_and_first_route.rst>`_
     - 9332905
     - detailed route and GDS, no scan
     - 0.00 (worst +0.30)
     - 0.00
     - +0.100 at ff (sign-off)
     - 16 gcell edges
     - 0
     - 82,908 placed
     - 6.49 mm2 die
   * - `04 <04_clock_tree.rst>`_
     - 01bc550
     - clock tree variants, then GDS
     - 0.00 (worst +0.49)
     - 0.00
     - 
     - 
     - 0
     - 
     - 
   * - `05 <05_whole_signoff.rst>`_
     - 1b5e228, f0049c0
     - GDS with full scan, whole sign-off
     - 0.00 (worst +0.553, sign-off)
     - 0.00
     - +0.123 at ff (sign-off)
     - 181 gcell edges on met4, cleared by detailed routing
     - 0
     - 91,810 placed
     - 6.49 mm2 die, 55.4% at the start

   * - `06 <06_eco_and_frozen_signoff.rst>`_
     - 61a416a
     - GDS with the ECO stage, whole sign-off: SIGNOFF PASS
     - 0.00 (worst +0.552, sign-off)
     - 0.00
     - +0.123 at ff (sign-off)
     - cleared by detailed routing
     - 0
     - 91,824 placed
     - 6.49 mm2 die, 55.4% at the start

   * - `07 <07_outer_rates_closure.rst>`_
     - a61a452
     - two-step outer RTL, GDS with the ECO stage, whole sign-off: SIGNOFF PASS
     - 0.00 (worst +0.036, sign-off)
     - 0.00
     - +0.104 at ff (sign-off)
     - cleared by detailed routing
     - 0
     - 134,606 placed
     - 6.95 mm2 die, 54.9% at the start

   * - `08 <08_clean_clone_and_views.rst>`_
     - 6717cb6
     - clean clone, ``make signoff``: SIGNOFF PASS, the same layout as run 07
     - 0.00 (worst +0.036, sign-off)
     - 0.00
     - +0.104 at ff (sign-off)
     - cleared by detailed routing
     - 0
     - 134,606 placed
     - 6.95 mm2 die, 54.9% at the start

   * - `09 <09_release_1_0.rst>`_
     - db5e925 (release 1.0)
     - release, clean clone, ``make signoff`` and ``make views``: SIGNOFF PASS
     - 0.00 (worst +0.036, sign-off)
     - 0.00
     - +0.104 at ff (sign-off)
     - cleared by detailed routing
     - 0
     - 134,606 placed
     - 6.95 mm2 die, 54.9% at the start

   * - `10 <10_outline_1_3.rst>`_
     - febe38b
     - outline 3,008.8 x 2,315.68 um (1.30 : 1), GDS with the ECO stage;
       sign-off's slack and electrical checks
     - 0.00 (worst +0.363, sign-off)
     - 0.00
     - +0.122 at ff (sign-off)
     - 2,827 gcell edges over the adjusted capacity, all with free tracks;
       cleared by detailed routing
     - 0
     - 
     - 6.967 mm2 die, 55.0% at the start

   * - `11 <11_release_1_1.rst>`_
     - 385d218
     - release 1.1, clean clone, ``make signoff``, ``make views`` and
       ``make equivalence``: SIGNOFF PASS
     - 0.00 (worst +0.363, sign-off)
     - 0.00
     - +0.122 at ff (sign-off)
     - as run 10, cleared by detailed routing
     - 0
     - 145,651 placed
     - 6.967 mm2 die, 55.0% at the start

   * - `12 <12_release_1_2_eco.rst>`_
     - 261f28d to f92b459
     - the threshold ECO on release 1.1's routed database: script trials,
       frozen table, targets, a clean-clone run of 7526267 (SIGNOFF PASS for
       both releases; ``hclk`` port registers 0.504 ns from their mean) and
       the clock branches brought to the leaves' depth
     - 0.00 (worst +0.363, sign-off)
     - 0.00
     - +0.122 at ff (sign-off)
     - 3 gcell edges over the adjusted capacity after the incremental
       route, all with free tracks
     - 0
     - 146,006 placed (352 added, 3 removed)
     - 6.967 mm2 die, unchanged

   * - `13 <13_release_1_2.rst>`_
     - f92b459 (release 1.2)
     - release 1.2, clean clone, ``make signoff`` (release 1.1, then the
       ECO): SIGNOFF PASS for both; ``make eco-equivalence``, and
       ``make eco-views`` and ``.ci/run`` beside it
     - 0.00 (worst +0.363, sign-off)
     - 0.00
     - +0.122 at ff (sign-off)
     - as run 12
     - 0
     - 146,006 placed
     - 6.967 mm2 die
   * - `14 <14_release_1_2_1.rst>`_
     - 3e1a003 (release 1.2.1)
     - release 1.2.1 (bench, unit benches, own checks and documents on
       release 1.2's layouts), clean clone, ``make signoff``: SIGNOFF PASS
       for both, both layouts equal to run 13
     - 0.00 (worst +0.363, sign-off)
     - 0.00
     - +0.122 at ff (sign-off)
     - as run 12
     - 0
     - 146,006 placed
     - 6.967 mm2 die

   * - `15 <15_release_1_3.rst>`_
     - 3cdd823 (release 1.3)
     - release 1.3 (threshold in the RTL, repaired copies), laid out anew,
       clean clone, ``make signoff``: SIGNOFF PASS
     - 0.00 (worst +0.382, sign-off)
     - 0.00
     - 1,500 tracks on 1,373 gcell edges over the adjusted capacity, none
       short of tracks (3.0% of the die above 100%); cleared by detailed
       routing
     - 0
     - 134,173 placed
     - 6.967 mm2 die

Placed hold figures are the unrepaired ones, since hold is repaired after
the clock tree. The trial global route at commit 9198126 overflowed
(GRT-0116, 12,459 gcell edges, worst 281% at (2401, 1476) um at the mouth of
the north macro row), which run 03 cured by closing the channels.

RTL freeze
----------

The RTL was first frozen at commit ca8938c, after the runs above named the
window buffer and forward-valid registers for sign-off's comparison; that
RTL is signed off in run 06. Design review S1 (outer rates above 1/2) was
the reason for the one change after it: punctured outer rates, two outer
steps a cycle and the new format table. The RTL is frozen again at commit
c8b9b9e, the last change of ``rtl/``, where coverage is 100% of lines and
branches and mutants meet both bars (27 of 30, control 16 of 20, at
2401a53 with the bench's case 29). A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.2 leaves ``rtl/`` as it is. Its one change, the programmable
descriptor threshold, stands as ``eco/threshold_rtl.patch`` (30ca94a) and is
laid out as an ECO on release 1.1's routed database (runs 12 and 13).

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - result
   * - 87a8c65
     - ``signoff run signoff/kanab_fec.toml --only lock,design,bench``
     - lock, design and bench pass (12 runs, 16 items), bench_frame_cycles 40,885
   * - 87a8c65
     - ``signoff run signoff/kanab_fec.toml --only mutants``
     - 21 of 30 caught (bar 26), control logic passes; see ``signoff/pending``
   * - 1da21c4
     - ``signoff run signoff/kanab_fec.toml --only lock,design,bench,mutants``
     - bench passes; 23 of 30 caught after a test-mode run and new cases
   * - 9198126
     - ``signoff run signoff/kanab_fec.toml --early 3_place.def``
     - lock, placement (taps), constrained, exceptions and sdc pass
   * - aca3e7e
     - ``signoff run signoff/kanab_fec.toml`` (whole, no scan)
     - 24 checks pass; structure, crossings, electrical, rtl, mutants (a stale pending row) and record fail (runs/03)
   * - ca8938c
     - ``--only lock,design,structure,crossings,electrical,rtl,equiv,sdc,constrained,exceptions``
     - rtl, equiv, crossings, sdc, constrained pass; structure (scan ports) and electrical (ten SRAM clock pins over 0.5 ns) fail
   * - 1b5e228
     - ``signoff run signoff/kanab_fec.toml --record`` (whole, full scan)
     - 27 checks pass, drc and lvs among them; electrical (seven pins over 0.5 ns slew) and mutants (25 of 30) fail (runs/05)
   * - f0049c0
     - ``--only`` every layout, timing, power and netlist check (no bench, coverage, mutants, gatesim, rtl, drc, lvs)
     - 20 checks pass; electrical fails on three pins (worst 0.518 ns against 0.5 ns); goals needs the bench's figure (runs/05)
   * - 2c78b1d (hook variant c44625a)
     - ``--only slack,electrical,routing,antenna``, then whole runs stopped
     - with the second repair at global route: electrical passes, clocks fails (16 pins, 163 ps at tt); the hook is taken out (runs/06)
   * - 61a416a
     - ``signoff run signoff/kanab_fec.toml --record`` (whole, full scan, ECO stage)
     - SIGNOFF PASS, 29 checks; own checks and equivalence pass on the same layout (runs/06)
   * - ed05c2a, 2401a53
     - ``--only lock,design,bench,coverage,mutants`` on the two-step outer RTL
     - coverage 100%; mutants 26, then 27 of 30 with case 29 (control 16 of 20)
   * - 7cff258 to ae0de8d
     - ``--only slack,electrical,clocks,routing,antenna`` between clock tree fixes
     - electrical failed on the trunk (0.523 ns) with one clock buffer; with the inverter pair all pass (runs/07)
   * - a61a452
     - ``signoff run signoff/kanab_fec.toml --record`` (whole, two-step outer RTL)
     - SIGNOFF PASS, 29 checks; own checks pass on the same layout (runs/07)
   * - 6717cb6
     - ``make signoff`` from a clean clone (whole, ``--record``, then the own checks)
     - SIGNOFF PASS, 29 checks, and every own check passes, in 52 min 43 s (runs/08)
   * - f8522ef
     - ``signoff run signoff/kanab_fec.toml --only slack`` in ``make views``
     - slack passes; the hand-off constraints give sign-off's worst slack in all six modes and corners (runs/08)
   * - db5e925 (release 1.0)
     - ``make signoff`` from a clean clone, then ``make views``
     - SIGNOFF PASS, 29 checks, every own check and every view check passes; 53 min 57 s and 8 min 34 s (runs/09)
   * - runs A1 to B6 of run 10 (B1 at d57cb5c, B6 at febe38b)
     - ``signoff run signoff/kanab_fec.toml --only slack,electrical`` on each layout
     - A1 and B1 pass; B3 fails electrical (an SRAM output at 27.86 fF), B5e
       fails electrical (one pin at 0.530 ns); B6 passes, setup
       +0.363 ns, hold +0.122 ns (runs/10)
   * - 7f62b25
     - ``make signoff`` from a clean clone
     - stopped during DRC: rtl, structure, crossings, equiv, power, ir and gatesim ended in an error on a cell and a wire of one name; the 19 other checks that ran passed (runs/11)
   * - 385d218 (release 1.1)
     - ``make signoff`` from a clean clone, then ``make views`` and ``make equivalence``
     - SIGNOFF PASS, 29 checks, every own check passes, the equivalence proof in 77 s; 132 min with other runs beside it (runs/11)
   * - d7affe7, 9c4d8de
     - ``signoff run signoff/kanab_fec_eco.toml --only frozen,goals``, then
       ``--only lock,design,bench,placement,frozen,goals``
     - frozen passes; goals fail on the first bounds (358 cells added, 997
       nets rerouted), then pass on the derived ones (runs/12)
   * - 7526267
     - ``make signoff`` from a clean clone (release 1.1, then the ECO)
     - SIGNOFF PASS, 28 checks for release 1.1 (lock not applicable) and 30
       for the ECO, every own check passes, 7,266 s; sign-off's ``hclk`` port
       registers 0.504 ns from their mean (runs/12, run A)
   * - f92b459
     - ``--only lock,design,bench,placement,clocks,slack,electrical,frozen,goals``
       on the ECO in the working build
     - all pass; ``hclk`` port registers 0.127 ns from their mean (runs/12)
   * - f92b459 (release 1.2)
     - ``make signoff`` from a clean clone, then ``make eco-equivalence``
     - SIGNOFF PASS, 29 checks for release 1.1 and 30 for the ECO, every own
       check passes on both layouts, 6,420 s; the ECO proved equal to the
       patched RTL (runs/13)
   * - 3e1a003 (release 1.2.1)
     - ``make signoff`` from a clean clone; beside it the second mutant draw
       and the threshold mutants in the working build
     - SIGNOFF PASS, 29 checks for release 1.1 and 30 for the ECO, every own
       check passes on both layouts (``hclk`` included), both layouts equal
       to run 13 by SHA-256, 6,814 s; seed 2 draw 29 of 30, threshold
       mutants 8 of 8 (runs/14)
   * - 3cdd823 (release 1.3)
     - ``make signoff`` from a clean clone; layouts B and C before it (runs/15)
     - SIGNOFF PASS, 29 checks, every own check passes, 3,823 s; on C
       electrical had failed on four clock pins (runs/15)
