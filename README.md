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
`[frozen]` table and its own targets). `make signoff` from a clean clone of
f92b459 rebuilt release 1.1 from the RTL to GDS, with the same final netlist
and DEF as a clean clone of 385d218 (equal SHA-256), signed it off, ran the
ECO on it and signed the ECO off: SIGNOFF PASS for both, the ECO's frozen
check and targets included, and the project's clock tree, floorplan, scan
shift, reset and port result checks passed on both layouts, in
6,420 s (107 minutes), with `.ci/run`, a views run and checks of the working build sharing the machine for its first hour (`runs/13`). Every figure below comes from the ECO's part of that
run unless another source is named; `runs/12` records the runs that
decided the ECO. Release 1.1's RTL, constraints, configuration and scripts
are unchanged on main, so `make` still rebuilds and signs off release 1.1,
and it stays buildable from its own commit. Release 1.0 is commit db5e925
(`runs/09`), on an outline that the floorplan check now fails.
`signoff/pending` holds two rows. `equivalence_bad`: a bad input of the
equivalence check, a NAND made a NOR, ends without an answer (exit 2 after
1,094 s on release 1.1) where the designs should be reported different,
while a second bad input is reported different. `eco_threshold_mutants`: of
eight hand-written mutants of the threshold logic, the bench catches seven,
and the eighth (the decoder copy's reset value) can't be seen while the
copy is resent before any decision.

![Release 1.2: the ECO's 352 new cells and 6 antenna diodes (white) and 3 removed cells (black), signal wires not drawn](runs/kanab_fec_eco.png)

## Targets and results

Figures through the SRAM rest on its typical-only model and are estimates.
Release 1.2's are from the release run (run 13) unless the source says
otherwise; release 1.1's are from its release run (run 11), which run 13
repeated figure for figure.

| target | limit | release 1.2 (f92b459) | release 1.1 (385d218) | source |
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
| port registers from their mean arrival | 2% of the period: 0.2 ns (`dec_clk`), 0.5 ns (`hclk`) | `dec_clk` 0.028 ns (own check), 0.141 ns (sign-off); `hclk` 0.127 ns (sign-off) | 0.026 ns and 0.140 ns | `make eco-clock-check`, sign-off |
| static IR drop, 6 mW per SRAM | 3% per rail | 1.05%, 18.9 mV (VSS; VDD 1.04%) at 422.0 mW, fed at the 80 strap ends of each net (estimate; the power counts the SRAMs twice) | 1.05% at 421.6 mW | sign-off |
| router violations, DRC, LVS, slew, capacitance | 0 | 0 router violations; DRC and LVS pass (SRAM a black box); no pin over 0.43 ns of slew at the flow's extraction after the ECO's slew stage, electrical passes at sign-off's | the same, at 0.40 ns | sign-off |
| full scan, 16 chains | every flop | 25,570 flops, 241 to 1,699 a chain (the 36 new registers in chains 0 and 15); shift simulation passes | 25,534, 217 to 1,688 | `make eco-scan-shift` |
| no unknown control output after reset | four-state | passes on the patched RTL and the ECO's final netlist | passes | `make eco-reset-x` |
| equivalence of the final netlist and the RTL | proved | ECO netlist against the patched RTL: EQUIVALENT, the target in 56 s in the release clone, from any power-up with registers matched freely and `scan_en` at 0; a bad input (the output buffer of `fs_valid` made an inverter) is reported different in 152 s (working build, same netlist) | EQUIVALENT in 77 s | `make eco-equivalence` |
| IHP SG13G2 reference synthesis | fourteen 2P macros | from the patched RTL: 143,168 cells, 25,570 registers, 4.48 mm2 with the macros; worst slack -1.80 ns with ideal clocks and fan-out wires, +0.09 ns by synthesis's layout estimate | 143,394 cells | `make eco-views` (`ihp_reference.rpt`) |
| bit-identical output, IHP and sky130 netlists | all workloads | 12 of 12 runs, 39,400 identical words, the threshold runs included | 37,552 words | `make eco-port-result` |
| hand-off views | every view built and read back | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode and corner; 72 checks and read-backs pass, the SDC's worst setup and hold in a plain timer equal sign-off's in 12 of 12 mode and corner pairs (largest gap 0.04 ps), and 115 of 131 data inputs reach a check in the timing views (89 in release 1.1); in the working build on the same layout (run 13) | 72 checks | `make eco-views` |
| coverage | 90% of lines and branches | 100% of lines (1,369) and branches (512), one exclusion | 100%, 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, control 16 of 20 (a second draw, seed 2: 28 of 30 and 18 of 20); neither draw falls on the threshold logic, and 7 of 8 hand-written threshold mutants are caught (one listed in `signoff/pending`) | 27 of 30, 16 of 20 | sign-off; `make eco-threshold-mutants` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and OpenSTA, KLayout, the sky130A and IHP SG13G2 kits,
Verilator, Python 3 with NumPy and KLayout's module, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and steps
are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/kanab_fec.toml --only lock,design,bench,coverage,mutants`,
synthesis, placement and `signoff run --early` on the placed DEF, the flow
through detailed routing to GDS at full size, sign-off's constraint, macro,
grid, routing and slack checks on the routed layout, the equivalence check of
the final netlist against the RTL, the clock tree check, the port result,
and the floorplan and scan check. For release 1.2 it runs the ECO
configuration's lock, design and bench checks on the patched copy, the
hand-written threshold mutants and their bad input, the ECO stage on the
routed database, the ECO configuration's frozen and goal
checks (with the bench and placement checks that measure the locked
figures), and the clock and floorplan checks on the ECO layout. Each own
check is also run once on a bad input, where it must fail. A step whose
name stands in `signoff/pending` shows as OPEN when it fails and fails when
it passes. CI leaves out the whole sign-off runs (DRC, LVS, IR, power,
gate-level simulation, mutants of the patched RTL, the rtl and equiv
proofs), the scan shift, reset and port result checks of either layout,
the ECO's equivalence proof and the hand-off views; `make signoff`,
`make eco-equivalence` and `make eco-views` run those. A clean clone of
f92b459 ran `.ci/run` with exit 0 in 2,557 s (43 minutes), all 19 steps passing, while the release run and a views run shared the machine (run 13). The two threshold mutant steps came after it; a clean clone of 177d6f5, with them, ran `.ci/run` with exit 0 in 2,147 s (36 minutes) on an otherwise idle machine: 20 steps passed and `eco_threshold_mutants` showed as OPEN. Other targets:

| target | what it does |
|---|---|
| `make model` | the reference model's self-checks, the format rules, and a comparison of `tests/cases` with a fresh run of the generator |
| `make bench` | the testbench on the RTL under sign-off |
| `make synth`, `make synth-ihp` | synthesis for sky130 and the IHP reference |
| `make eco`, `make finish`, `make final-picture` | the ECO stage on the routed database (fixes the last slew misses, saves `5_4_eco.odb`); the flow from the netlist to GDS, ECO stage included; a picture of the routed layout |
| `make clock-check`, `make check-floorplan`, `make check-floorplan-bad` | insertion, skew and port-register spread; aspect, die area, utilization, keep-outs, pin sides, the bus pins' group, macro orientation, chains and routing layers; the floorplan check on two bad inputs, which must fail |
| `make equivalence`, `make equivalence-bad`, `make equivalence-bad-output` | the equivalence check of the final netlist against the RTL, and on two bad inputs, which must be reported different |
| `make power-sources` | writes `signoff/power_sources.toml` (the strap ends) from the routed DEF |
| `make scan-shift`, `make reset-x`, `make port-result` | the scan shift through all 16 chains, the four-state reset simulation, the IHP against sky130 port result |
| `make signoff` | from a clean checkout to GDS, the whole sign-off run of release 1.1 (recorded in `runs/signoff.csv`) and its own checks, then the ECO, its whole sign-off run (also recorded) and its own checks |
| `make eco-source`, `make eco-bench`, `make eco-function` | the patched copy of `rtl/` and `tb/` in `build/eco/src`; its lock, design and bench checks; the same with coverage and mutants |
| `make eco-threshold-mutants`, `make eco-threshold-mutants-bad` | the bench on eight hand-written mutants of the threshold logic, each of which must be caught; a comment-only edit, which must survive and fail the run |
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
- The project's clock check measures `dec_clk` alone. The `hclk` port
  registers' spread (0.127 ns against the plan's 0.5 ns) is sign-off's
  figure, whose own bound is 0.75 ns; at 7526267 it was 0.504 ns and nothing
  of the project's failed on it (`runs/12`, run A).
- The ECO's new cells stand up to 695 um from the places they were aimed
  at, because the west strip near the register file has few free sites, and
  the runs from the bus registers to the decoder copy need 68 repeaters.
  The shift setup slack fell from +7.702 ns to +2.950 ns on the copy's
  `held` to `dst_data` paths.
- The ECO's slew stage runs at 0.43 ns in place of release 1.1's 0.40 ns,
  because start nets that it only rerouted came out at up to 0.409 ns
  (`flow/threshold_eco.mk`); sign-off's electrical check passes at 0.5 ns.
- Mutants 10 and 94 of the second draw (the settings copy loaded in every
  cycle, its first request stage without reset) survive: a zero-delay
  simulation cannot show a changing word captured across clocks. Mutants 23
  and 103 (lanes) survive and were not analysed (`doc/verification.rst`).
- The unit benches in `tb/unit` are run by no target, in either release,
  and are not patched for release 1.2.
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
| `eco/` | release 1.2's RTL and bench changes as patches, which `make eco-source` applies to a copy |
| `tb/`, `tests/cases/` | the testbench, its unit benches, the model's cases and the threshold mutants |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the flow's settings and hooks |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that is specific to the team's tools |
