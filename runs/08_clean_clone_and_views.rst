Run 08: make signoff from a clean clone, and the hand-off views
===============================================================

Clean-clone sign-off
--------------------

``make signoff NUM_CORES=8`` ran once from a fresh clone of commit 6717cb6,
with an empty ``build/``. Nothing was taken from an earlier build. The RTL
and the flow scripts are those of run 07 (a61a452); the commits between
changed documents, the equivalence job and the CI script only.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis (88,626 cells)
     - 50 s
   * - flow to GDS, with the ECO stage
     - 2 min 50 s
   * - whole sign-off run (``--record``), DRC last at 2,546 s
     - 42 min 45 s
   * - own checks (clock tree, floorplan, scan shift, reset, port result)
     - 6 min 50 s
   * - total
     - 52 min 43 s

The command gave::

    PASS  slack        42 of 42 items passed, 420 s
    PASS  lvs          10 of 10 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 2546 s
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed (``make`` exit 0)::

    insertion (latest arrival)         4.168 ns at u_core.g_lane[1].u_lane.u_outer.current[18]$_DFFE_PP_/CLK (limit 4.50)
    skew over all sinks                0.448 ns (limit 0.60)
    18 passed, 0 failed
    37552 identical words in 12 of 12 runs
    PORT RESULT PASS

The layout repeats run 07 exactly at eight threads. Of the 86 figures in
sign-off's report, 85 are equal to run 07's, and the one that differs is the
wall time of the RTL simulation (13.2 s against 13.4 s). The README's
figures therefore hold for this commit too.

Hand-off views
--------------

``make views`` was first run at commit f8522ef on the layout of the clean
clone above, in 9 min 50 s with four jobs. The slack check that it runs
(``signoff run --only slack``) took 254 s and passed 42 of 42 items.

The hand-off constraints give each port delay as a plain figure, one file for
each mode and corner. Read by ``sta`` alone with the netlist and sign-off's
SPEF, they gave the same worst slack as sign-off in all twelve comparisons
and the same worst and port-path slack as the project's own constraints in all 36.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off
     - setup, hand-off
     - hold, sign-off
     - hold, hand-off
   * - func, ss
     - 0.035932
     - 0.035932
     - 0.381213
     - 0.381213
   * - func, tt
     - 2.122002
     - 2.122063
     - 0.209550
     - 0.209550
   * - func, ff
     - 2.885291
     - 2.885320
     - 0.104358
     - 0.104358
   * - shift, ss
     - 7.570668
     - 7.570668
     - 0.381213
     - 0.381213
   * - shift, tt
     - 8.860523
     - 8.860523
     - 0.209550
     - 0.209550
   * - shift, ff
     - 9.340679
     - 9.340680
     - 0.104358
     - 0.104358

The gaps at tt and ff (at most 0.061 ps) are the same with the project's own
constraints, so they come from sign-off reading the layout from its own
database rather than from the netlist. They lie inside the check's 0.5 ps.

The first netlist tried was the flow's ``6_final.v``, which leaves out the
91 antenna diodes. With it the SPEF named pins that were not there, and
setup came out 2.7 ps better than sign-off's (0.038640 against 0.035932).
The netlist view now keeps the diodes.

The read-back checks passed: the abstract (size, 236 pins, layers,
obstructions on met1 to met4 only), the three timing views as a cell of a
small top (234 pins, 89 inputs reaching a check, 101 outputs driven) and the
GDS (outline, 14 merged SRAMs, no empty cell). ``make views-sdc-bad`` changes
the slow functional file's setup uncertainty from 0.3 to 0.2 ns and fails as
it must::

    FAIL func ss_100C_1v60 setup against sign-off: 0.035932 and 0.135932 ns

Not run here: a timing of the views inside a chip, and a DRC of the copied
GDS beyond sign-off's run on the same file.

Equivalence
-----------

The equivalence check of the final netlist had ended without an answer on
the two-step RTL (run 07). The reference that the checker builds from the
RTL has an x where the outer engines read below the first slot of their
value queue (``fwd_offset`` 0, which the RTL allows only while ``fwd_valid``
is low). With the reference's x kept strict, the search proved 102,967 of
103,127 goals and left open exactly the 160 next values of the
``f1_apriori`` registers that this read loads, four in each lane. Those
bits reach no port, so the job now takes that x as any value
(``golden_x: dont_care``) and compares from the first cycle after any
power-up, with registers matched by the search. The 29 reference bits
without a partner are unread bits that synthesis drops.

.. list-table::
   :header-rows: 1

   * - job
     - verdict
   * - replace mode, x strict, with and without both resets (run 07)
     - no answer at 1,200 s
   * - registers paired, x strict
     - no answer after 474 s, at the queue's x
   * - strict mode, registers free, x strict
     - no answer after 749 s
   * - strict mode, registers free, x as any value
     - EQUIVALENT in 24 s, 3.2 GB

On the layout of the clean-clone run, ``make equivalence`` at da45ae0 took
43 s and proved the designs equivalent in strict mode, with registers free,
``scan_en`` held at 0 and the reference's x taken as any value (the log line
is in ``tools/README.rst``).

The first bad input, which turns the netlist's first two-input NAND into a
NOR, now lands in lane 5's forward metric compare, and the check ends there
without an answer (exit 2 after 868 s, also with a budget of 2,400 s). The
swapped netlist still fails ``make equivalence``, but the target wants the
designs reported different, so it stays as it is and is listed in
``signoff/pending``. A second bad input turns the output buffer of
``fs_valid`` into an inverter, and the check reports the designs different
in 142 s (``make equivalence-bad-output``, by
its present name, exit 1). CI runs it after the proof.
