# Kanab-FEC

Kanab-FEC is the SCCC decoder of a ground demodulator for CCSDS 131.2 frames
(Flexible Advanced Coding and Modulation Scheme for High Rate Telemetry
Applications). It takes soft bits from the demapper, finds each frame's format
from its descriptor, and decodes QPSK and 8PSK frames of up to 24,300 coded
bits with eight max-log-MAP SISO lanes, fourteen 512x32 SRAMs and up to eight
iterations. Frames of other modulations are counted and dropped. The block is
ported from IHP SG13G2 to sky130_fd_sc_hd and runs at 100 MHz.

![Release 1.3, routed, 3,008.8 x 2,315.68 um](runs/kanab_fec_routed.png)

**Sign-off.** Release 1.3 (commit 3cdd823) is laid out anew from the RTL. It
holds release 1.2's programmable descriptor threshold (`DESC_THRESHOLD` at
0x028, `doc/interface.rst`) in `rtl/`, and repairs both copies between the
clocks: each loads its held word on one edge and offers it on the next, so a
reset that clears the source registers while a word is loaded can no longer
hand the other side a mixed word, and the counter copy's bus side resets its
acknowledge high, so that after a bus reset the counts of before the reset
never return. The outer engine's checks now hold from the first reset on, for
any power-up state, and each lane's clock gate is placed at the centre of its
registers before the clock tree is built. The minimum reset lengths now cover
two cycles of the other clock (`hresetn` four). `make signoff` from a clean
clone of 3cdd823 rebuilt the design from the RTL to GDS and signed it off:
SIGNOFF PASS, 29 checks, and the project's clock tree, floorplan (placed and routed), scan
shift, reset and port result checks passed, in 3,823 s (run 15,
`runs/15_release_1_3.rst`). Every figure below comes from that run unless
another source is named. Releases 1.1 (385d218), 1.2 (f92b459, an ECO on
release 1.1's routed database) and 1.2.1 (3e1a003) stand at their commits.
The ECO's patches, script and configuration stay in `eco/`, `flow/`,
`tools/eco.mk` and `signoff/`, outside the build and CI, and run at 3e1a003.
`signoff/pending` holds one row, `equivalence_bad`: a bad input of the
equivalence check, a NAND made a NOR, ends without an answer (exit 2, after more than 840 s of its 1,200 s budget on release 1.3's netlist), while a second bad input is
reported different.

## Targets and results

Figures through the SRAM rest on its typical-only model and are estimates.

| target | limit | release 1.3 (3cdd823, run 15) | release 1.2.1 (3e1a003, run 14), ECO layout | source |
|---|---|---|---|---|
| `dec_clk` setup at ss, 1.60 V, 100 C, OCV 5%, 0.3 ns uncertainty | slack >= 0 | +0.382 ns in func at ss (+7.493 ns in shift), TNS 0 | +0.363 ns (+2.950 ns in shift) | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.125 ns, every corner and mode | +0.122 ns | sign-off |
| frame cycles, format 11 (8PSK, rate 7/8), eight iterations | 42,000 | 39,189 | 39,189 | sign-off (bench) |
| cells | planned 90,000, 180,000 ceiling | 89,261 synthesized (sign-off count; 25,573 registers), 134,173 placed in the routed layout | 88,484 and 146,006 | sign-off |
| outline | 7 mm2, near 1.3:1 | 6.967 mm2, 3,008.8 x 2,315.68 um (1.299:1) | the same | `make check-floorplan` |
| utilization at the start of placement, with scan | 55% | 54.7% | 55.0% | `make check-floorplan` |
| `dec_clk` insertion, skew over all registers and SRAM clock pins | 4.5 ns, 0.6 ns | 3.990 ns, 0.321 ns (routed, SPEF, ss) | 4.112 ns, 0.351 ns | `make clock-check` |
| `hclk` insertion, skew over all registers | 4.5 ns, 0.6 ns | 1.027 ns, 0.029 ns | 1.405 ns, 0.338 ns | `make clock-check` |
| port registers from their mean arrival | 2% of the period: 0.2 ns (`dec_clk`), 0.5 ns (`hclk`) | `dec_clk` 0.027 ns (own check, 81 registers), 0.122 ns (sign-off); `hclk` 0.017 ns (own check, 73 registers), 0.011 ns (sign-off) | `dec_clk` 0.028 and 0.141 ns; `hclk` 0.077 and 0.127 ns | `make clock-check`, sign-off |
| static IR drop, 6 mW per SRAM | 3% per rail | 1.05%, 18.9 mV (VSS; VDD 1.02%) at 420.7 mW, fed at the 80 strap ends of each net (estimate; the power counts the SRAMs twice) | 1.05% at 422.0 mW | sign-off |
| router violations, DRC, LVS, slew, capacitance | 0 | 0 router violations; DRC and LVS pass (SRAM a black box); no pin over 0.40 ns of slew at the flow's extraction after the slew stage, electrical passes at sign-off's | the same | sign-off |
| full scan, 16 chains | every flop | 25,573 flops, 243 to 1,689 a chain; shift simulation passes | 25,570 flops | `make scan-shift` |
| no unknown control output after reset | four-state | passes on the RTL and the final netlist | passes | `make reset-x` |
| equivalence of the final netlist and the RTL | proved | EQUIVALENT in 49 s in CI's clean clone of 5d58da5 (same netlist as the release run), from any power-up with registers matched freely and `scan_en` at 0; a bad input (the output buffer of `fs_valid` made an inverter) is reported different in 189 s | EQUIVALENT in 56 s | `make equivalence` |
| IHP SG13G2 reference synthesis | fourteen 2P macros | 143,517 cells, 25,573 registers, 4.48 mm2 with the macros; worst slack -2.04 ns with ideal clocks and fan-out wires, +0.13 ns by synthesis's layout estimate (working build, same RTL) | 143,168 cells | `make views` (`ihp_reference.rpt`) |
| bit-identical output, IHP and sky130 netlists | all workloads | 12 of 12 runs, 41,248 identical words; one changed IHP word fails the comparison, as it must | 40,720 words | `make port-result` |
| a frame in the first cycle after `dec_rst_n` judged with the programmed settings | copy at most 232 `dec_clk` cycles after the rise (`hclk` period up to 32 `dec_clk` periods) | at most 26 cycles by the plan's bound at 10 ns and 25 ns; first beat on the 4th edge (bench), decision on the 234th; the bench's frames on both sides of 384 pass on the RTL and the final netlist; the copy measured at 174 ns in the unit bench (185 ns bound in zero delay) | at most 19 cycles | `plan.rst`; sign-off (bench, gatesim); `make unit-cfg-cross` |
| copies under a reset that meets a clock edge | no mixed or stale word offered | `fec_regs_reset_tb`: 1,000 settings and 2,000 counter races, 300 resets in traffic, every check passes; it fails on release 1.2's RTL | (not tested) | `make unit-regs-reset` |
| hand-off views | every view built and read back | GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff, SDC for each mode and corner; 72 checks and read-backs pass, the SDC's worst setup and hold in a plain timer equal sign-off's in 12 of 12 mode and corner pairs (largest gap 0.08 ps), and 115 of 131 data inputs reach a check in the timing views (working build, same layout) | 72 checks | `make views` |
| coverage | 90% of lines and branches | 100% of lines (1,386) and branches (517), one exclusion | 100%, 100% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, control 16 of 20; 8 of 8 hand-written threshold mutants are caught (CI at 5d58da5) | 28 of 30, 16 of 20 | sign-off; `make threshold-mutants`, `make lane-mutant-proofs`, `make unit-regs-reset` |

## Building and testing

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with OpenROAD and OpenSTA, KLayout, the sky130A and IHP SG13G2 kits,
Verilator, Python 3 with NumPy and KLayout's module, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and steps
are listed in `tools/README.rst`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. The first runs `signoff run
signoff/kanab_fec.toml --only lock,design,bench,coverage,mutants`, the
hand-written threshold mutants and their bad input, the proofs of two lane
mutants and their bad inputs, and the eight unit benches with their bad
inputs. The second runs synthesis, placement and `signoff run --early` on the
placed DEF, and the flow through detailed routing to GDS at full size. On
that routed layout, which is the layout handed over, it then runs sign-off's
constraint, macro, grid, routing and slack checks (`make layout-checks`:
`--only lock,constrained,sdc,exceptions,macros,grid,routing,slack`, beside
the rest), the equivalence check of the final netlist against the RTL, the
clock tree check of both clocks, the port result, and the floorplan and scan
check on the placed and on the routed DEF. Each own check is also run once on
a bad input, where it must fail. A step whose name stands in
`signoff/pending` shows as OPEN when it fails and fails when it passes. CI
leaves out sign-off's DRC, LVS, antenna, IR, power, electrical, clocks,
crossings, structure, gate-level simulation, rtl and equiv checks, the scan
shift and reset simulations and the hand-off views; `make signoff` and `make
views` run those. A clean clone of 5d58da5 ran `.ci/run` with exit 0 in 1,557 s (26 minutes) alone on the machine, all 28 steps passing; the two lanes let the source checks, unit benches and proofs run beside the layout, which takes most of that time. Other targets:

| target | what it does |
|---|---|
| `make model` | the reference model's self-checks, the format rules, and a comparison of `tests/cases` with a fresh run of the generator |
| `make bench`, `make function` | the testbench on the RTL under sign-off; the same with coverage and mutants |
| `make synth`, `make synth-ihp` | synthesis for sky130 and the IHP reference |
| `make eco`, `make finish`, `make final-picture` | the slew stage on the routed database (fixes the last slew misses, saves `5_4_eco.odb`); the flow from the netlist to GDS, slew stage included; a picture of the routed layout |
| `make early`, `make layout-checks` | sign-off's early checks on the placed DEF; sign-off's constraint, macro, grid, routing and slack checks on the routed layout |
| `make clock-check`, `make clock-check-bad` | insertion, skew and port-register spread of `dec_clk` and `hclk`; the check on an unclocked SRAM and on an `hclk` port register clocked ahead of its tree, each of which must fail on its clock |
| `make check-floorplan`, `make check-floorplan-bad`, `make check-floorplan-routed`, `make check-floorplan-routed-bad` | aspect, die area, utilization, keep-outs, pin sides, the bus pins' group, macro orientation, chains and routing layers on the placed DEF and on the routed DEF; two bad placed inputs and a routed DEF with one wire moved to met5, which must fail |
| `make equivalence`, `make equivalence-bad`, `make equivalence-bad-output` | the equivalence check of the final netlist against the RTL, and on two bad inputs, which must be reported different |
| `make power-sources` | writes `signoff/power_sources.toml` (the strap ends) from the routed DEF |
| `make scan-shift`, `make reset-x`, `make port-result` | the scan shift through all 16 chains, the four-state reset simulation, the IHP against sky130 port result |
| `make signoff` | from a clean checkout to GDS, the whole sign-off run (recorded in `runs/signoff.csv`) and the own checks |
| `make unit` (`unit-descriptor`, `unit-regs`, `unit-regs-reset`, `unit-loader`, `unit-out-packer`, `unit-core`, `unit-cfg-cross`, `unit-power-up`), `make unit-bad` | the unit benches; each bench on a one-line edit of its unit, which must fail |
| `make threshold-mutants`, `make threshold-mutants-bad` | the bench on eight hand-written mutants of the threshold logic, each of which must be caught; a comment-only edit, which must survive and fail the run |
| `make lane-mutant-proofs`, `make lane-mutant-proofs-bad` | proofs that two lane mutants change no word the lane writes; two edits that do, which must end in a counterexample |
| `make views`, `make views-sdc-bad` | every hand-off view of the routed layout into `build/kanab_fec/views`, each read back, with the constraints' slack held to sign-off's; the same comparison on a changed uncertainty, which must fail |

`build/` takes every generated file.

## Hand-off

`make views` builds what chip integration receives into
`build/kanab_fec/views`: the GDS with the SRAMs merged in, the LEF abstract,
the netlist, Liberty and SPEF at ss, tt and ff, the constraints of each mode
at each corner with every port delay as a plain figure, and the IHP reference
synthesis report. `doc/integration.rst` says what each view is built from,
how it is checked and what is not, and what the chip must add.
`doc/port.rst` is the port note.

## Open

- `make equivalence-bad` (a NAND made a NOR) ends without an answer instead of reporting the difference
  (`signoff/pending`, `equivalence_bad`).
- Sign-off's mutant check runs the top-level bench only, and one mutant of
  the new copy survives it: the bus side raising its acknowledge on the edge
  that loads `held`. In a zero-delay simulation that only makes the copy one
  `hclk` cycle faster, so no check of the interface can fail it;
  `fec_regs_reset_tb` catches it (a bad input of `make unit-bad`). The other
  six survivors are those of releases 1.1 and 1.2, for the reasons in
  `doc/verification.rst`. The second draw (seed 2) was not run on release
  1.3.
- The copies keep a mixed word from being offered only while a reset reaches
  the offer register within one period of its clock after the source
  registers. No check measures the reset trees' spread against that.
- The minimum reset lengths are rules of the interface; nothing in the block
  enforces them, and a shorter reset can let a copy run on a word loaded
  before it.
- `fec_regs_reset_tb` models the layout's reset arrival order by forcing
  signals, which forces the whole reset net of the register file, so its
  status, enable and AHB registers are not raced. No committed bench runs
  the counter copy at clock ratios other than 10 ns and 25 ns.
- In a simulation from a random two-state start, registers behind the
  packer's clock gate whose reset never sees an edge stay at their power-up
  value (3 of 12 random `both_resets` runs failed the port checker). This is
  taken for a simulation effect of the asynchronous reset's event, which the
  layout does not have; it is not proved.
- The project's clock check and sign-off measure the port registers' spread
  differently, so the own check's figures are not sign-off's.
- Mutants 23 and 103 of release 1.2's second draw (lanes) are proved to
  change no lane output under the sequencer's guarantees, which rest on
  reading the controller and on a monitor run that is not committed.
- The bench's own margins (a decision 50 to 300 cycles after the eighth
  beat) are wider than the design's figure (223 cycles), so a change of the
  decision time within that window would not fail the bench. The first-frame
  round runs at 40 MHz `hclk` only.
- `make threshold-mutants` writes its source copy's paths with a fixed
  `build/mutants/src` prefix, so a `BUILD_DIR` other than `build/` breaks it.
  `fec_core_tb` exits 0 on a failure; its target fails on the error lines.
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
| `eco/` | release 1.2's RTL, bench and unit bench changes as patches, which ran at 3e1a003 |
| `tb/`, `tests/cases/`, `tests/mutants/` | the testbench, its unit benches, the model's cases, the threshold mutants and the lane mutant proofs |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | the flow's settings and hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list; `kanab_fec_eco*.toml` are release 1.2's |
| `runs/` | the table of runs and a record of each |
| `tools/` | everything that is specific to the team's tools |
