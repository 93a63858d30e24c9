# Kanab-FEC

Kanab-FEC is the SCCC decoder of a ground demodulator for CCSDS 131.2 frames
(Flexible Advanced Coding and Modulation Scheme for High Rate Telemetry
Applications). It takes soft bits from the demapper, finds each frame's format
from its descriptor, and decodes QPSK and 8PSK frames of up to 24,300 coded
bits with eight max-log-MAP SISO lanes, fourteen 512x32 SRAMs and up to eight
iterations. Frames of other modulations are counted and dropped. The block is
ported from IHP SG13G2 to sky130_fd_sc_hd and runs at 100 MHz.

![Routed layout, 3,008.8 x 2,315.68 um](runs/kanab_fec_routed.png)

**Sign-off.** The block is signed off. Release 1.1 is commit 385d218, laid
out on 3,008.8 x 2,315.68 um (1.30:1, 6.967 mm2). `make signoff` from a
clean clone of that commit rebuilt it from the RTL to GDS and gave SIGNOFF
PASS (29 checks), and the project's clock tree, floorplan, scan shift,
reset and port result checks passed on the same layout, in 132 minutes, slowed by runs
beside it (`runs/11`). `make views` and `make equivalence` followed in the same clone.
Every figure below comes from that run unless another commit is named. The
RTL is frozen at c8b9b9e. Release 1.0 is commit db5e925 (`runs/09`), on an
outline of 2,880 x 2,413.6 um (1.19:1), which the floorplan check now fails;
it stays buildable from its commit (rebuilt to global routing in `runs/10`). `signoff/pending` holds one row,
`equivalence_bad`: a bad input of the equivalence check, a NAND made a NOR,
ends without an answer (exit 2 after 1,094 s) where the designs should be
reported different, while a second bad input is reported different.

## Targets and results

Figures through the SRAM rest on its typical-only model and are estimates.
All are from release 1.1 (385d218), `make signoff` in a clean clone, run 11,
unless the last column says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| `dec_clk` setup at ss, 1.60 V, 100 C, OCV 5%, 0.3 ns uncertainty | slack >= 0 | worst slack +0.363 ns in func at ss (+7.702 ns in shift), TNS 0 (sign-off, SPEF) | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | worst slack +0.122 ns (sign-off, every corner and mode) | sign-off |
| frame cycles, decoded format with the most cycles (format 11, 8PSK, rate 7/8), eight iterations | 42,000 | 39,189 | sign-off (bench) |
| cells | planned 90,000 in the plan, 180,000 ceiling | 88,612 synthesized (sign-off count), 145,651 in the routed layout | sign-off |
| outline | 7 mm2, near 1.3:1 | 6.967 mm2, 3,008.8 x 2,315.68 um (1.299:1; derived in doc/floorplan.rst) | `make check-floorplan` |
| utilization at the start of placement, with scan | 55% | 55.0% | `make check-floorplan` |
| `dec_clk` insertion, skew over all registers and SRAM clock pins | 4.5 ns, 0.6 ns | 4.111 ns, 0.352 ns (routed, SPEF, ss) | `make clock-check` |
| port registers from their mean arrival | 2% of the period (0.2 ns) | 0.026 ns (own check), 0.140 ns (sign-off) | `make clock-check`, sign-off |
| static IR drop, 6 mW per SRAM | 3% per rail | 1.05%, 18.9 mV at 421.6 mW, fed at the 80 strap ends of each net (estimate; the power counts the SRAMs twice, runs/06) | sign-off |
| router violations, DRC, LVS, slew, capacitance | 0 | 0 router violations; DRC and LVS pass (SRAM a black box); no pin over 0.40 ns of slew at the flow's extraction after the ECO stage, electrical passes at sign-off's | sign-off |
| full scan, 16 chains | every flop | 25,534 flops in 15 chains on `dec_clk` and one of 217 on `hclk` (217 to 1,688 flops); shift simulation passes | `make scan-shift` |
| no unknown control output after reset | four-state | passes on the RTL and the final netlist | `make reset-x` |
| equivalence of the final netlist and the RTL | proved | EQUIVALENT in 77 s, from any power-up with registers matched freely, the outer engines' read outside their value queue taken as any value; of the two bad inputs one is found different (267 s) and one ends without an answer (listed in `signoff/pending`) | `make equivalence` in the release clone; bad inputs on the same netlist in the working build, runs/11 |
| IHP SG13G2 reference synthesis | fourteen 2P macros | 143,394 cells, 25,534 registers, 4.47 mm2 with the macros; worst slack -1.88 ns with ideal clocks and fan-out wires, +0.05 ns by synthesis's layout estimate | `make views` (`ihp_reference.rpt`) |
| bit-identical output, IHP and sky130 netlists | all workloads | 12 of 12 runs, 37,552 identical words | `make port-result` |
| hand-off views | every view built and read back | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode and corner; 72 checks and read-backs pass, and the SDC's worst setup and hold in a plain timer equal sign-off's in 12 of 12 mode and corner pairs (largest gap 0.03 ps) | `make views` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches, one exclusion | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control 16 of 20 | sign-off |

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
and the floorplan and scan check. Each own check is also run once on a bad
input, where it must fail. A step whose name stands in `signoff/pending`
shows as OPEN when it fails and fails when it passes. Other targets:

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
| `make signoff` | from a clean checkout to GDS, the whole sign-off run (recorded in `runs/signoff.csv`), then the project's own checks |
| `make views`, `make views-sdc-bad` | every hand-off view of the routed layout into `build/kanab_fec/views`, each read back, with the constraints' slack held to sign-off's; the same comparison on a changed uncertainty, which must fail |

`build/` takes every generated file.

## Hand-off

`make views` builds what chip integration receives: the GDS with the SRAMs
merged in, the LEF abstract, the netlist, Liberty and SPEF at ss, tt and ff,
the constraints of each mode at each corner with every port delay as a plain
figure, and the IHP reference synthesis report. `doc/integration.rst` says
what each view is built from, how it is checked and what is not, and what
the chip must add. `doc/port.rst` is the port note.

## Open

- `make equivalence-bad` (a NAND made a NOR) ends without an answer instead
  of reporting the difference (`signoff/pending`, `equivalence_bad`).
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
| `rtl/` | the RTL; `rtl/sky130` and `rtl/ihp` hold the only kit-specific wrappers |
| `tb/`, `tests/cases/` | the testbench, its unit benches and the model's cases |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the flow's settings and hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that is specific to the team's tools |
