# margarite-cal

margarite-cal is the calibration and equalizer-fit engine of a 16-element
wideband phased-array receiver, on sky130hd at 83.3 MHz. It runs a
stepped-tone sweep of up to 128 tones, demodulates every element against a
phase-coherent NCO, stores the responses in four transfer tables, forms the
Toeplitz normal equations of an 8-tap complex FIR fit for each element,
solves them with a fixed-point Cholesky solver and sends the taps to the
beamformer's equalizers. The block is one flat L-shaped macro with seven
SRAMs, two timed modes (func and shift) and five regional clock gates.

![Routed layout](runs/layout.png)

The picture shows the routed layout of run F04 at the outline computed for
45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, the logic band between them and into
the east leg, and the detailed router's remaining violations as white
marks, over the solver store and at the notch corner.

## Status

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (about 30 minutes). The flow continues through the planned
clock trees, global and detailed routing, a routed timing ECO stage and the
final stage to GDS, and `make signoff` runs every stage, the sign-off
command, the own checks and the hand-off views.

Run F04 (flow of commit a4dd01e, record F04) took the flow from a clean
build folder to GDS, and the sign-off command ran once on the whole layout
with `--record`. The verdict was SIGNOFF OPEN: 22 checks pass, and every
check that fails (routing, antenna, DRC, LVS, slack, clocks, electrical) is
on the pending list. Its outline is computed for 45% routed utilization
(45.6% measured), the channel mouths and the notch corner are placed at 41
to 50% density instead of up to 70%, the root clock buffer drives the stem
alone and the trunk buffers stand 800 um apart, and the flow SDC no longer
asks for hold repair between core_clk and axil_clk. Global route has no
overflow (F03: 76 edges), and on the routed layout core_clk skew is
0.573 ns and clock slew 0.597 ns (F03: 2.79 ns and 1.76 ns), the port
register skew passes, and setup misses by 0.668 ns at ss on the SRAM read
paths of one transfer table (F03: 2.240 ns).

The stock detailed route came down to 190 violations after twelve
iterations (F03: 5,448 after seven), but from iteration 11 on each
iteration took half an hour, mostly on one thread in the band over the
solver store's read face and at the notch corner, so it was stopped. The
layout comes from a route of the same global route cut off after seven
iterations, with 1,224 router violations, 370 DRC markers, 72 LVS shorts
and 121 antenna nets (F03: 15,914, 5,118, 684 and 585), and without the ECO
stage, whose repair_design would take most of the 1,200 slew misses. A
hold buffer that repair put between the two stages of one synchronizer
fails the own floorplan and scan check on the final layout.

Clock insertion misses its limits by about 1.1 ns (core_clk) and 0.7 ns
(ddc_clk), already with placement parasitics, because every leaf is padded
to the latest one and the table gate's SRAM pins on the west edge lie 1.1
to 1.3 mm from the gate. The lanes region is as dense as in F03 (73% at
most), the cell count is 60,000 against the planned 36,000, and ten mutants
survive the bench, nine of which change no output port under any sequence
that the specification allows (verification document, section 9).

The next work is the face of the solver store and the notch corner for the
detailed router, the two stages of each synchronizer on one leaf, a full
detailed route with the ECO stage, fewer clock stages to the far corners of
the L, and the clock-pin slew at tt.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 15 of 15 items | signoff bench, commit 4baf12d |
| Bench on the synthesized and final netlists | all pass | 22 of 22 items | signoff gatesim, F04 |
| Coverage of lines and branches | 90% | 99.3% and 98.8% | signoff coverage, commit 4baf12d |
| Mutants, all modules and control | 85% and 70% | 86.7% and 70.0%, 10 survivors | signoff mutants, commit 4baf12d |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075 | bench workload run, commit 4baf12d |
| Size | about 36,000 cells | 57,111 synthesized at LANES = 2, 60,287 placed and routed (diodes apart) | signoff size, F04, open |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F04 |
| Utilization of the L | 45% | 45.6% routed, with 15,442 um2 of antenna diodes | floorplan check, F04 |
| Global route | no overflow | 0 edges after the trees and repair | F04 |
| Detailed route | no violation | 1,224 after seven iterations (route cut off); the stock route was stopped at 190 after twelve | signoff routing, F04, open |
| Antennas | none | 121 nets | signoff antenna, F04, open |
| Setup, all modes and corners | 0 or better | -0.668 ns at ss in func, 57 endpoints | signoff slack, F04, open |
| Hold, all modes and corners | 0 or better | met in func at ss, tt and ff; -0.018 ns (ss) and -0.013 ns (ff) on s_axil_awaddr in shift | signoff slack, F04, open |
| Recovery and removal | 0 or better | met | signoff slack, F04 |
| Slew and capacitance | Liberty and SDC | 1,200 slew and 53 capacitance misses at ss, ECO stage not run | signoff electrical, F04, open |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | 0.594 ns, passes | signoff clocks, F04 |
| Clock-pin slew at tt | 150 ps | 311 ps on 127 of 6,679 pins | signoff clocks, F04, open |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.60 to 4.58 ns, 0.573 ns | clock report, F04 routed, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 3.08 to 3.73 ns, 0.310 ns | clock report, F04 routed, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.24 to 1.62 ns (table gate 1.611, one lanes copy 1.616) | clock report, F04 routed, open |
| Clock slew | 1.0 ns | 0.597 ns | clock report, F04 routed |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F04 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns; a hold buffer between the stages of one synchronizer | scan-shift and floorplan checks, F04, open |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F04 |
| Power at the workload | -- | 76.8 mW at tt, 48.5 mW of it in the SRAMs | signoff power, F04 |
| Static IR drop per rail | 2% | 0.041% (0.73 mV) | signoff ir, F04 |
| LVS | clean | 72 shorts, from the routing violations | signoff lvs, F04, open |
| DRC | clean | 8 of 11 rules broken, 370 markers (m1.2 spacing 288) | signoff drc, F04, open |
| Lanes region local density | 65% or less | 18 of 52 bins over, maximum 73% | placement of F04, open |

F04 comes from commit a4dd01e, with the detailed route's iteration limit
and its antenna rounds set on the command line and the tree stage run in a
scratch folder on 4 threads (record F04). The clock figures use the final
stage's SPEF at both corners. Timing figures rest on the SRAMs' typical-only
Liberty and are estimates, as are power and IR drop, which use the
specification's 5 mW per SRAM. The open items stand in signoff/pending.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, verification plan, design review |
| model/ | bit-accurate Python reference model, its tests and the vector generator |
| rtl/ | SystemVerilog RTL, one module per file, with its file list |
| tb/ | top-level testbench and its generated vectors |
| constraints/ | SDC of each mode and of the flow |
| flow/ | OpenROAD-flow-scripts configuration and hook scripts |
| scripts/ | generators of the ROM tables and the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| tests/ | unit benches and the deliberate bad inputs of the checks |
| runs/ | runs table, run records and the layout picture |

## Tools

The project needs the `signoff` command of this machine (the project's
sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang),
Verilator 5, Icarus Verilog, Python 3.11 with NumPy, and the sky130A PDK
with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`.

## Commands

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with its stage checks, the floorplan and scan
check (and its failure on a bad input), the gated-flop and scan-shift
checks on the placed netlist, every own check on its bad input, and
`signoff run --early` on the placed database. Other targets: `make unit`
(unit benches), `make lanes` (LANES = 2, 3 and 4 builds against the model),
`make place`, `make trial` (placed figures and pictures), `make finish`
(every stage to GDS, with the timing ECO on the routed database),
`make handoff` (GDS, LEF, netlist, SPEF, SDC and a Liberty view per mode
and corner from the final database) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
