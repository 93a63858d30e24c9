# Kanab-FEC

Kanab-FEC is the SCCC decoder of a ground demodulator for CCSDS 131.2 frames
(Flexible Advanced Coding and Modulation Scheme for High Rate Telemetry
Applications). It takes soft bits from the demapper, finds each frame's format
from its descriptor, and decodes QPSK and 8PSK frames of up to 24,300 coded
bits with eight max-log-MAP SISO lanes, fourteen 512x32 SRAMs and up to eight
iterations. Frames of other modulations are counted and dropped. The block is
ported from IHP SG13G2 to sky130_fd_sc_hd and runs at 100 MHz.

![Routed layout, 2,880 x 2,413.6 um](runs/kanab_fec_routed.png)

**Sign-off.** The block is signed off, and release 1.0 is commit db5e925
(tag `v1.0`). `make signoff` from a clean clone of that commit rebuilt it
from the RTL to GDS and gave SIGNOFF PASS (29 checks), and the project's
clock tree, floorplan, scan shift, reset and port result checks passed on the
same layout, in 54 minutes (`runs/09`). Every figure below comes from that
run or from `make views` in the same clone, unless another commit is named.
The layout is the one first closed at a61a452 (`runs/07`) on the RTL frozen
at c8b9b9e, and repeated by a clean clone of 6717cb6 (`runs/08`). The rate
1/2 RTL before the outer-rate change was signed off at 61a416a (`runs/06`).
The final netlist is proved equal to the RTL (at da45ae0, `runs/08`).
`signoff/pending` holds one row, `eqcheck_bad`: a bad input of the
equivalence check, a NAND made a NOR in a lane's metric compare, ends without
an answer (exit 2 after 868 s) where the designs should be reported
different, while a second bad input is reported different.

## Targets and results

Figures through the SRAM rest on its typical-only model and are estimates.

| target | limit | measured | commit, run |
|---|---|---|---|
| `dec_clk` setup at ss, 1.60 V, 100 C, OCV 5%, 0.3 ns uncertainty | slack >= 0 | worst slack +0.036 ns in func at ss (+7.571 ns in shift), TNS 0 (sign-off, SPEF) | v1.0 (db5e925), `make signoff`, runs/09 |
| hold at ff, 50 ps uncertainty | slack >= 0 | worst slack +0.104 ns (sign-off, every corner and mode) | v1.0 (db5e925), `make signoff`, runs/09 |
| frame cycles, decoded format with the most cycles (format 11, 8PSK, rate 7/8), eight iterations | 42,000 | 39,189 | v1.0 (db5e925), `make signoff` (bench), runs/09 |
| cells | planned 90,000 in the plan, 180,000 ceiling | 88,612 synthesized (sign-off count), 134,606 in the routed layout | v1.0 (db5e925), `make signoff`, runs/09 |
| outline | 7 mm2, near 1.3:1 | 6.95 mm2, 2,880 x 2,413.6 um (1.19:1; the width is set by the macro rows, see doc/floorplan.rst) | v1.0 (db5e925), `make signoff` (check-floorplan), runs/09 |
| utilization at the start of placement, with scan | 55% | 54.9% | v1.0 (db5e925), `make signoff` (check-floorplan), runs/09 |
| `dec_clk` insertion, skew over all registers and SRAM clock pins | 4.5 ns, 0.6 ns | 4.168 ns, 0.448 ns (routed, SPEF, ss) | v1.0 (db5e925), `make signoff` (clock-check), runs/09 |
| port registers from their mean arrival | 2% of the period (0.2 ns) | 0.177 ns (own check and sign-off) | v1.0 (db5e925), `make signoff` (clock-check), runs/09 |
| static IR drop, 6 mW per SRAM | 3% per rail | 1.01%, 18.2 mV at 414.4 mW, fed at the 84 strap ends of each net (estimate; the power counts the SRAMs twice, runs/06) | v1.0 (db5e925), `make signoff`, runs/09 |
| router violations, DRC, LVS, slew | 0 | 0 router violations; DRC and LVS pass (SRAM a black box); worst slew 0.429 ns against 0.5 ns after the ECO stage | v1.0 (db5e925), `make signoff`, runs/09 |
| full scan, 16 chains | every flop | 25,534 flops in 15 chains on `dec_clk` and one of 217 on `hclk` (217 to 1,689 flops); shift simulation passes | v1.0 (db5e925), `make signoff` (scan-shift), runs/09 |
| no unknown control output after reset | four-state | passes on the RTL and the final netlist | v1.0 (db5e925), `make signoff` (reset-x), runs/09 |
| equivalence of the final netlist and the RTL | proved | EQUIVALENT in 43 s, from any power-up with registers matched freely, the outer engines' read outside their value queue taken as any value; of the two bad inputs one is found different and one ends without an answer (listed in `signoff/pending`) | da45ae0 (same netlist as v1.0), `make equivalence`, `make eqcheck-bad-output`, runs/08 |
| IHP SG13G2 reference synthesis | fourteen 2P macros | 143,394 cells, 25,534 registers, 4.47 mm2 with the macros; worst slack -1.88 ns with ideal clocks and fan-out wires, +0.05 ns by synthesis's layout estimate | v1.0 (db5e925), `make views` (`ihp_reference.rpt`), runs/09 |
| bit-identical output, IHP and sky130 netlists | all workloads | 12 of 12 runs, 37,552 identical words | v1.0 (db5e925), `make signoff` (port-result), runs/09 |
| hand-off views | every view built and read back | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode and corner; the SDC's worst setup and hold in a plain timer equal sign-off's in 12 of 12 mode and corner pairs (largest gap 0.061 ps) | v1.0 (db5e925), `make views`, runs/09 |
| coverage | 90% of lines and branches | 100% of lines (1,364), 100% of branches (507), one exclusion | v1.0 (db5e925), `make signoff`, runs/09 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control 16 of 20 | v1.0 (db5e925), `make signoff`, runs/09 |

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
| `make clock-check`, `make check-floorplan` | insertion, skew and port-register spread; outline, utilization, keep-outs, pin sides, macro orientation, chains and routing layers |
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

- Setup margin at ss is +0.036 ns, on the lane window buffer's read to the
  odd-step sums of the outer engine, and the port registers stand within
  0.177 ns of their mean arrival against 0.2 ns.
- The punctured formats need 8.5 to 13 dB for error-free frames in the
  model, because window ends fall on one-bit steps. No error-rate target is
  stated.
- Formats 1 to 7 are not timed at eight iterations in the testbench. The
  model's estimates are below 35,000 cycles.
- Every SRAM figure rests on the kit's typical-only model, and the power and
  IR figures count the SRAMs twice (Liberty and the 6 mW each).
- `make eqcheck-bad` (a NAND made a NOR in a lane's metric compare) ends
  without an answer instead of reporting the difference; the swapped netlist
  still fails `make equivalence` (`signoff/pending`, `eqcheck_bad`).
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
