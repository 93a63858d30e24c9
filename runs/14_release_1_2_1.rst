Run 14: release 1.2.1
=====================

Release 1.2.1 is commit 3e1a003. It keeps release 1.2's RTL, constraints,
scripts and both layouts, and changes the patched testbench, the unit
benches, the project's own checks and the documents:

- the end of the patched ``bus_reset`` run decodes frames after a decoder
  reset while ``hresetn`` is held low, on the copy's reset values (R15), and
  ``dec_reset`` asserts that the frame offered across the reset is taken on
  the first edge with ``dmd_ready`` high and at one beat an edge, with the
  threshold programmed on either side of 384 (R14);
- the plan and the interface derive the settings copy latency and the first
  decision from the RTL, as a condition on both clock periods;
- every unit bench has a target and a CI step, the register, descriptor and
  loader benches are patched for release 1.2, and a new bench measures the
  settings copy at random clock periods;
- two lane mutants of the second draw are proved to change no lane output;
- ``make clock-check`` and ``make eco-clock-check`` measure ``hclk`` as well,
  with a bad input on which the ``hclk`` part must fail.

``make signoff NUM_CORES=8`` ran in a clean clone of 3e1a003, with an empty
``HOME`` and the specification's lock beside the clone. It ended with exit 0
after 6,814 s (114 minutes). For its first 20 minutes the second mutant
draw and the threshold mutants ran in the working build beside it, and a
gate-level run of the patched bench in another build shared the machine for
most of it.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in the release clone
     - equal to
   * - release 1.1 ``6_final.v``
     - ``541bebf0f234b5e2a7b0cae084b5773e442fe65b22d3282fd72c882b1ad5bc4b``
     - run 13
   * - release 1.1 ``6_final.def``
     - ``2cf3e19d3e1e0de86f7cc63333acbb9b240ff3e2bbc74ceb8e404c6e8a3b6412``
     - run 13
   * - release 1.2 ``6_final.v``
     - ``cd561e51f2b6a7576774f64a3819fafd9f8c8ed5af602d0e8f5767bcc1be30fd``
     - run 13
   * - release 1.2 ``6_final.def``
     - ``1bac5064e7dd0ce4b80a2467d195a0c42de59b64f0cd0335a5ffd2132cad5c84``
     - run 13

Release 1.2.1 therefore has release 1.2's layouts, and every layout figure
of run 13 stands.

Sign-off
--------

Release 1.1::

    PASS  bench        16 of 16 items passed, 79 s
    PASS  gatesim      24 of 24 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  clocks       16 of 16 items passed, 882 s
    PASS  drc          3 of 3 items passed, 2708 s
    SIGNOFF PASS kanab_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO::

    PASS  bench        16 of 16 items passed, 151 s
    PASS  coverage     4 of 4 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 702 s
    PASS  frozen       5 of 5 items passed, 729 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  clocks       16 of 16 items passed, 798 s
    PASS  lvs          10 of 10 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 2848 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: bench_frame_cycles=39189 bench_reset_to_first_beat_cycles=4 synth_cells=88484 ...
             setup_slack_ns=0.36337 hold_slack_ns=0.12228
    SIGNOFF PASS kanab_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` gained one row, the ECO's new bench figure
``bench_reset_to_first_beat_cycles`` (4). Every other recorded figure of
both configurations came out as in run 13. The ECO's gatesim ran the
patched bench with its new checks on the synthesized and the final netlist,
24 of 24 items. Coverage stayed at 100% of lines and branches, and the
default draw of mutants at 28 of 30 and 16 of 20 in control.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - clock tree, ``dec_clk``
     - 4.111 ns, skew 0.352 ns, port registers 0.026 ns, PASS
     - 4.112 ns, skew 0.351 ns, port registers 0.028 ns, PASS
   * - clock tree, ``hclk``
     - 0.931 ns, skew 0.013 ns, 61 port registers within 0.006 ns, PASS
     - 1.405 ns, skew 0.338 ns, 73 port registers within 0.077 ns, PASS
   * - floorplan and scan
     - PASS, 16 chains of 217 to 1,688 flops
     - PASS, 16 chains of 241 to 1,699 flops
   * - scan shift
     - PASS
     - PASS
   * - four-state reset, RTL and final netlist
     - PASS
     - PASS
   * - port result
     - 37,552 identical words in 12 of 12 runs
     - 40,720 identical words in 12 of 12 runs

The ECO's port result grew from 39,400 to 40,720 words, because the patched
bench's ``bus_reset`` and ``dec_reset`` runs now decode more frames.

Runs beside the release run
---------------------------

In the working build at 3e1a003, beside the release run:

- ``signoff run signoff/kanab_fec_eco.toml --only
  lock,design,bench,mutants --seed 2 -j 4``: 29 of 30 and 18 of 20 in
  control, in 11 min 45 s. Mutant 10 is now caught, and 23, 94 and 103
  survive (``doc/verification.rst``).
- ``make eco-threshold-mutants``: 8 of 8 caught, ``copy_reset_zero`` by
  ``test=bus_reset``.

Not run in this release: ``make eco-equivalence`` and ``make eco-views``,
whose inputs (the ECO's final netlist, the patched RTL and the layout) are
those of run 13, where both passed.

CI
--

``.ci/run`` in a clean clone of 3e1a003, with an empty ``HOME`` and nothing
else running on the machine, ended with exit 0 after 1,408 s: 35 steps
passed and none was open. The layout lane took most of the time (sign-off's
layout checks 725 s, beside the own checks), and the source lane finished
within it (the source sign-off 347 s, the lane mutant proofs 478 s, the
threshold mutants 211 s, the unit benches 15 s together). A first timing
run of the same commit stopped when the disk filled with the release
run's clone, an earlier trial clone and the working builds, and was not
counted.
