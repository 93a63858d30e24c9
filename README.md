# Kanab-FEC

Kanab-FEC is the SCCC decoder of a ground demodulator for CCSDS 131.2 frames
(Flexible Advanced Coding and Modulation Scheme for High Rate Telemetry
Applications). It takes soft bits from the demapper, finds each frame's format
from its descriptor, and decodes QPSK and 8PSK frames of up to 24,300 coded
bits with eight max-log-MAP SISO lanes, fourteen 512x32 SRAMs and up to eight
iterations. Frames of other modulations are counted and dropped. The block is
ported from IHP SG13G2 to sky130_fd_sc_hd and runs at 100 MHz.

![Release 1.1, routed, 3,008.8 x 2,315.68 um](runs/kanab_fec_routed.png)

**Sign-off.** Release 1.2 is release 1.1 with one functional ECO: the
descriptor decision's acceptance bound, fixed at 384 in release 1.1,
becomes the register `DESC_THRESHOLD` at 0x028 (`doc/interface.rst`). Its
release commit is f92b459; release 1.1 is 385d218. The RTL and bench
changes stand as patches in `eco/`, and the ECO is a script
(`flow/threshold_eco.tcl`) on release 1.1's routed database, with its own
sign-off configuration (`signoff/kanab_fec_eco.toml`: the same limits, a
`[frozen]` table and its own targets). Release 1.2.1 (commit 3e1a003)
keeps both layouts and changes only the patched testbench, the unit
benches, the project's own checks and the documents: a bench run with the
bus held in reset, the first frame after a decoder reset asserted at the
fastest beat rate, the unit benches under make and CI, proofs of two lane
mutants, and the clock check extended to `hclk`. `make signoff` from a
clean clone of 3e1a003 rebuilt release 1.1 from the RTL to GDS, signed it
off, ran the ECO on it and signed the ECO off: SIGNOFF PASS for both, the
ECO's frozen check and targets included, and the project's clock tree
(both clocks), floorplan, scan shift, reset and port result checks passed
on both layouts, in 6,814 s (114 minutes), with the second mutant draw, the threshold mutants and a gate-level run of another build sharing the machine for part of it (`runs/14`). Both final netlists and DEFs
have the SHA-256 of release 1.2's release run (`runs/13`), so release
1.2.1 has release 1.2's layouts. Every figure below comes from the ECO's
part of run 14 unless another source is named; `runs/12` records the runs
that decided the ECO. Release 1.1's RTL, constraints, configuration and
scripts are unchanged on main, so `make` still rebuilds and signs off
release 1.1, and it stays buildable from its own commit. Release 1.0 is
commit db5e925 (`runs/09`), on an outline that the floorplan check now
fails. `signoff/pending` holds one row, `equivalence_bad`: a bad input of
the equivalence check, a NAND made a NOR, ends without an answer (exit 2
after 1,094 s on release 1.1) where the designs should be reported
different, while a second bad input is reported different.

![Release 1.2: the ECO's 352 new cells and 6 antenna diodes (white) and 3 removed cells (black), signal wires not drawn](runs/kanab_fec_eco.png)

## Targets and results

Figures through the SRAM rest on its typical-only model and are estimates.
Release 1.2.1's are from its release run (run 14) unless the source says
otherwise, on release 1.2's layouts; release 1.1's are from its release run
(run 11), which runs 13 and 14 repeated figure for figure.

| target | limit | release 1.2.1 (3e1a003), layouts of release 1.2 | release 1.1 (385d218) | source |
|---|---|---|---|---|
| `dec_clk` setup at ss, 1.60 V, 100 C, OCV 5%, 0.3 ns uncertainty | slack >= 0 | +0.363 ns in func at ss (+2.950 ns in shift), TNS 0 | +0.363 ns (+7.702 ns in shift) | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.122 ns, every corner and mode | +0.122 ns | sign-off |
| frame cycles, format 11 (8PSK, rate 7/8), eight iterations | 42,000 | 39,189 | 39,189 | sign-off (bench) |
| cells | planned 90,000, 180,000 ceiling | 88,484 synthesized from the patched RTL (sign-off count), 146,006 in the routed layout | 88,612 and 145,651 | sign-off |
| ECO size | cells moved and resized 0, added at most 420, removed at most 3, nets rerouted at most 1,200 (derived in `runs/12`) | 0 moved, 0 resized, 352 added, 3 removed, 995 nets rerouted | | sign-off (frozen, goals) |
| frozen start | placement, pins, pin order and outline of release 1.1 | unchanged but for the 3 listed cells | | sign-off (frozen) |
| outline | 7 mm2, near 1.3:1 | 6.967 mm2, 3,008.8 x 2,315.68 um (1.299:1) | the same | `make eco-check-floorplan` |
| utilization at the start of placement, with scan | 55% | 55.0% (release 1.1's placement; the ECO uses free sites) | 55.0% | `make check-floorplan` |
| `dec_clk` insertion, skew over all registers and SRAM clock pins | 4.5 ns, 0.6 ns | 4.112 ns, 0.351 ns (routed, SPEF, ss) | 4.111 ns, 0.352 ns | `make eco-clock-check` |
| `hclk` insertion, skew over all registers | 4.5 ns, 0.6 ns | 1.405 ns, 0.338 ns (routed, SPEF, ss) | 0.931 ns, 0.013 ns | `make eco-clock-check` |
| port registers from their mean arrival | 2% of the period: 0.2 ns (`dec_clk`), 0.5 ns (`hclk`) | `dec_clk` 0.028 ns (own check), 0.141 ns (sign-off); `hclk` 0.077 ns (own check, 73 registers), 0.127 ns (sign-off) | `dec_clk` 0.026 ns and 0.140 ns; `hclk` 0.006 ns (own check) | `make eco-clock-check`, sign-off |
| static IR drop, 6 mW per SRAM | 3% per rail | 1.05%, 18.9 mV (VSS; VDD 1.04%) at 422.0 mW, fed at the 80 strap ends of each net (estimate; the power counts the SRAMs twice) | 1.05% at 421.6 mW | sign-off |
| router violations, DRC, LVS, slew, capacitance | 0 | 0 router violations; DRC and LVS pass (SRAM a black box); no pin over 0.43 ns of slew at the flow's extraction after the ECO's slew stage, electrical passes at sign-off's | the same, at 0.40 ns | sign-off |
| full scan, 16 chains | every flop | 25,570 flops, 241 to 1,699 a chain (the 36 new registers in chains 0 and 15); shift simulation passes | 25,534, 217 to 1,688 | `make eco-scan-shift` |
| no unknown control output after reset | four-state | passes on the patched RTL and the ECO's final netlist | passes | `make eco-reset-x` |
| equivalence of the final netlist and the RTL | proved | ECO netlist against the patched RTL: EQUIVALENT, the target in 56 s in run 13's release clone, on the same netlist and patched RTL, from any power-up with registers matched freely and `scan_en` at 0; a bad input (the output buffer of `fs_valid` made an inverter) is reported different in 152 s (working build, same netlist) | EQUIVALENT in 77 s | `make eco-equivalence` |
| IHP SG13G2 reference synthesis | fourteen 2P macros | from the patched RTL: 143,168 cells, 25,570 registers, 4.48 mm2 with the macros (run 13, same patched RTL); worst slack -1.80 ns with ideal clocks and fan-out wires, +0.09 ns by synthesis's layout estimate | 143,394 cells | `make eco-views` (`ihp_reference.rpt`) |
| bit-identical output, IHP and sky130 netlists | all workloads | 12 of 12 runs, 40,720 identical words, the threshold runs included | 37,552 words | `make eco-port-result` |
| a frame in the first cycle after `dec_rst_n` judged with the programmed settings | copy at most 232 `dec_clk` cycles after the rise (`hclk` period up to 38 `dec_clk` periods) | at most 19 cycles by the plan's bound at 10 ns and 25 ns; first beat on the 4th edge (bench), decision on the 234th; the bench's frames on both sides of 384 pass on the patched RTL and the ECO netlist; the copy measured at 120 ns in the unit bench (bound 130 ns in zero delay) | (threshold fixed at 384) | `plan.rst`; sign-off (bench, gatesim); `make unit-cfg-cross` |
| hand-off views | every view built and read back | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode and corner; 72 checks and read-backs pass, the SDC's worst setup and hold in a plain timer equal sign-off's in 12 of 12 mode and corner pairs (largest gap 0.04 ps), and 115 of 131 data inputs reach a check in the timing views (89 in release 1.1); in the working build on the same layout (run 13) | 72 checks | `make eco-views` |
| coverage | 90% of lines and branches | 100% of lines (1,369) and branches (512), one exclusion | 100%, 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, control 16 of 20 (a second draw, seed 2, at 3e1a003: 29 of 30 and 18 of 20, two lane survivors proved to change no output); neither draw falls on the threshold logic, and 8 of 8 hand-written threshold mutants are caught | 27 of 30, 16 of 20 | sign-off; `make eco-threshold-mutants`, `make lane-mutant-proofs` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and OpenSTA, KLayout, the sky130A and IHP SG13G2 kits,
Verilator, Python 3 with NumPy and KLayout's module, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and steps
are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The first runs `signoff run
signoff/kanab_fec.toml --only lock,design,bench,coverage,mutants`, the ECO
configuration's lock, design and bench checks on the patched copy, the
hand-written threshold mutants and their bad input, the proofs of two lane
mutants and their bad inputs, and the unit benches of both releases with
their bad inputs. The second runs synthesis, placement and `signoff run
--early` on the placed DEF, the flow through detailed routing to GDS at full
size, sign-off's constraint, macro, grid, routing and slack checks on the
routed layout (beside the rest, once routing is done), the equivalence
check of the final netlist against the RTL, the clock tree check of both
clocks, the port result, and the floorplan and scan check. For release 1.2
it then runs the ECO stage on the routed database, the ECO configuration's
frozen and goal checks (with the bench and placement checks that measure
the locked figures), and the clock and floorplan checks on the ECO layout.
Each own check is also run once on a bad input, where it must fail. A step
whose name stands in `signoff/pending` shows as OPEN when it fails and
fails when it passes. CI leaves out the whole sign-off runs (DRC, LVS, IR,
power, gate-level simulation, mutants of the patched RTL, the rtl and equiv
proofs), the scan shift, reset and port result checks of either layout,
the ECO's equivalence proof and the hand-off views; `make signoff`, `make
eco-equivalence` and `make eco-views` run those. A clean clone of 3e1a003 ran `.ci/run` with exit 0 in 1,408 s (23.5 minutes) alone on the machine, all 35 steps passing; the two lanes let the source checks, unit benches and proofs run beside the layout, which takes most of that time. Other targets:

| target | what it does |
|---|---|
| `make model` | the reference model's self-checks, the format rules, and a comparison of `tests/cases` with a fresh run of the generator |
| `make bench` | the testbench on the RTL under sign-off |
| `make synth`, `make synth-ihp` | synthesis for sky130 and the IHP reference |
| `make eco`, `make finish`, `make final-picture` | the ECO stage on the routed database (fixes the last slew misses, saves `5_4_eco.odb`); the flow from the netlist to GDS, ECO stage included; a picture of the routed layout |
| `make clock-check`, `make clock-check-bad`, `make check-floorplan`, `make check-floorplan-bad` | insertion, skew and port-register spread of `dec_clk` and `hclk`; the clock check on an unclocked SRAM and on an `hclk` port register clocked ahead of its tree, each of which must fail on its clock; aspect, die area, utilization, keep-outs, pin sides, the bus pins' group, macro orientation, chains and routing layers; the floorplan check on two bad inputs, which must fail |
| `make equivalence`, `make equivalence-bad`, `make equivalence-bad-output` | the equivalence check of the final netlist against the RTL, and on two bad inputs, which must be reported different |
| `make power-sources` | writes `signoff/power_sources.toml` (the strap ends) from the routed DEF |
| `make scan-shift`, `make reset-x`, `make port-result` | the scan shift through all 16 chains, the four-state reset simulation, the IHP against sky130 port result |
| `make signoff` | from a clean checkout to GDS, the whole sign-off run of release 1.1 (recorded in `runs/signoff.csv`) and its own checks, then the ECO, its whole sign-off run (also recorded) and its own checks |
| `make eco-source`, `make eco-bench`, `make eco-function` | the patched copy of `rtl/` and `tb/` in `build/eco/src`; its lock, design and bench checks; the same with coverage and mutants |
| `make eco-threshold-mutants`, `make eco-threshold-mutants-bad` | the bench on eight hand-written mutants of the threshold logic, each of which must be caught; a comment-only edit, which must survive and fail the run |
| `make unit` (`unit-descriptor`, `unit-regs`, `unit-loader`, `unit-out-packer`, `unit-core`, `unit-cfg-cross`), `make unit-bad` | the unit benches on release 1.1's RTL; each bench on a one-line edit of its unit, which must fail |
| `make eco-unit` (`eco-unit-regs`, `eco-unit-descriptor`, `eco-unit-loader`), `make eco-unit-bad` | the register, descriptor and loader benches patched for release 1.2, on the patched copy; their bad inputs |
| `make lane-mutant-proofs`, `make lane-mutant-proofs-bad` | proofs that mutants 23 and 103 of the second draw change no word the lane writes; two edits that do, which must end in a counterexample |
| `make eco-synth`, `make eco-synth-ihp` | synthesis of the patched copy for sky130 (the netlist for the proofs) and for the IHP reference |
| `make eco-layout`, `make eco-layout-checks`, `make eco-frozen`, `make eco-picture` | the ECO on release 1.1's routed database with the slew stage, finish and GDS (flow variant `eco`); the ECO configuration's frozen and goal checks; writes `signoff/kanab_fec_eco_frozen.toml` from the two final DEFs; the ECO layout with its new cells marked |
| `make eco-own-checks` (`eco-clock-check`, `eco-check-floorplan`, `eco-scan-shift`, `eco-reset-x`, `eco-port-result`), `make eco-check-floorplan-bad` | the project's own checks on the ECO layout and netlist; the floorplan check on the ECO DEF with a wire moved to met5, which must fail |
| `make eco-equivalence`, `make eco-equivalence-bad-output` | the ECO's final netlist against the patched RTL, and a bad input that must be reported different |
| `make eco-views` | release 1.2's hand-off views into `build/eco/views`, with the same read-back checks as `make views` |
| `make views`, `make views-sdc-bad` | every hand-off view of the routed layout into `build/kanab_fec/views`, each read back, with the constraints' slack held to sign-off's; the same comparison on a changed uncertainty, which must fail |

`build/` takes every generated file.

## Hand-off

`make eco-views` builds what chip integration receives for release 1.2,
into `build/eco/views`, and `make views` the same for release 1.1: the GDS with the SRAMs
merged in, the LEF abstract, the netlist, Liberty and SPEF at ss, tt and ff,
the constraints of each mode at each corner with every port delay as a plain
figure, and the IHP reference synthesis report. `doc/integration.rst` says
what each view is built from, how it is checked and what is not, and what
the chip must add. `doc/port.rst` is the port note.

## Open

- `make equivalence-bad` (a NAND made a NOR) ends without an answer instead
  of reporting the difference (`signoff/pending`, `equivalence_bad`).
- The project's clock check and sign-off measure the `hclk` port
  registers' spread differently (0.077 ns and 0.127 ns on release 1.2's
  layout), so the own check's figure is not sign-off's. The layout of
  7526267, on which sign-off read 0.504 ns, was not kept, so the extended
  check has not been run on it.
- The ECO's new cells stand up to 695 um from the places they were aimed
  at, because the west strip near the register file has few free sites, and
  the runs from the bus registers to the decoder copy need 68 repeaters.
  The shift setup slack fell from +7.702 ns to +2.950 ns on the copy's
  `held` to `dst_data` paths.
- The ECO's slew stage runs at 0.43 ns in place of release 1.1's 0.40 ns,
  because start nets that it only rerouted came out at up to 0.409 ns
  (`flow/threshold_eco.mk`); sign-off's electrical check passes at 0.5 ns.
- Mutant 94 of the second draw (the bus side's first request stage
  without reset) survives: it only shifts the copy by one `hclk` cycle
  within its latency after a bus reset. Mutants 23 and 103 (lanes) survive
  the bench and are proved to change no lane output, under the sequencer's
  guarantees, which rest on reading the controller and on a monitor run that
  is not committed (`doc/verification.rst`).
- Sign-off's mutant draws put no mutant on the threshold logic; the eight
  hand-written threshold mutants stand in for that.
- The bench's own margins (a decision 50 to 300 cycles after the eighth
  beat, a crossing allowance of 49 cycles) are wider than the design's
  figures (223 cycles, at most 19 after a decoder reset), so a change of
  the decision time within that window would not fail the bench.
- The chain report's wire length is measured on the final layout for the
  ECO and at stitching for release 1.1, so the two columns do not compare.
- Global routing is more crowded than in release 1.0 (8.9% of the die above
  100% against 2.5%), north of XB6's northeast corner. Detailed routing
  clears it without a violation, and XB6 has not been moved to open it
  (runs/10).
- The legalizer moves most bank registers out of the channels to the band's
  edge, up to 300 um from their SRAM pins. Keeping them at the pins broke
  the clock targets (runs/10), so the layout keeps that placement.
- The punctured formats need 8.5 to 13 dB for error-free frames in the
  model, because window ends fall on one-bit steps. No error-rate target is
  stated.
- Formats 1 to 7 are not timed at eight iterations in the testbench. The
  model's estimates are below 35,000 cycles.
- Every SRAM figure rests on the kit's typical-only model, and the power and
  IR figures count the SRAMs twice (Liberty and the 6 mW each).
- The outer engines read below the first slot of their value queue while
  its output is not valid. The read is an x in the RTL simulation, and its
  value reaches no port, which the equivalence proof shows by taking it as
  any value.

## Contents

| path | contents |
|---|---|
| `doc/plan.rst` | the specification: code, formats, decoding arithmetic, memory map, throughput, clocks and modes |
| `doc/interface.rst` | ports, protocols, registers, resets |
| `doc/floorplan.rst` | outline, macro places, keep-outs, pins, the clock tree and the power grid |
| `doc/port.rst` | the port note: what differs from the IHP reference, and the port result |
| `doc/integration.rst` | what the chip needs from the block |
| `doc/design_review.rst` | the review table |
| `doc/verification.rst` | test cases and the testbench |
| `rtl/` | the RTL of release 1.1; `rtl/sky130` and `rtl/ihp` hold the only kit-specific wrappers |
| `eco/` | release 1.2's RTL, bench and unit bench changes as patches, which `make eco-source` applies to a copy |
| `tb/`, `tests/cases/`, `tests/mutants/` | the testbench, its unit benches, the model's cases, the threshold mutants and the lane mutant proofs |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the flow's settings and hooks |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that is specific to the team's tools |
