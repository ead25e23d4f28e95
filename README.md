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

The picture shows the routed layout of run F03 at the specification's 45%
outline, as the flow's final report draws it, reduced with ImageMagick: the
two memory rows of the west leg, the south row of two transfer tables and
the solver store, the logic band between them and into the east leg, and
the detailed router's remaining violations as white marks.

## Status

The design is not signed off. The RTL, the bench with coverage, the
constraints and the flow through placement run in CI from a clean checkout
(about 25 minutes). The flow continues through the planned clock trees,
global and detailed routing, a routed timing ECO stage and the final stage
to GDS, and `make signoff` runs every stage, the sign-off command, the own
checks and the hand-off views.

Run F03 took the flow from a clean build folder to GDS at the 45% outline,
and the sign-off command ran once on the whole layout with `--record`
(record F03). The verdict was SIGNOFF FAIL, and its one failed check was
the record check, which asked to remove the pending row that waited for
the first recorded run; every other miss is on the pending list. The
run's detailed route was cut off after four iterations with 20,833
violations, because the stock route still left 5,448 after seven
iterations and two hours, and its ECO stage was left out. They gather where placement packs the lanes
region and the notch corner to about 70% and in the street mouth, so the
DRC, LVS and antenna figures below are those of an unfinished route. The
run also showed that every flow stage repaired hold with a two-corner view
in which the register bus crossings read about 1.1 ns pessimistic, and
filled them with 818 delay cells that cost setup. The flow SDC and the ECO
stage correct this from commit 8f3ebf8 on, which came after the run's
trees and routes. On the routed layout the core_clk
trunk is slow (insertion up to 7.4 ns), because the root buffer's net runs
500 to 600 um on the default rule through the street mouth.

The next work is a lower local density in the lanes region and the notch
corner, a trunk that is buffered near the root and routed on its own
layers, a full detailed route with the ECO stage, and then the sign-off run
again.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 15 of 15 items | signoff bench, F03 |
| Bench on the synthesized and final netlists | all pass | 22 of 22 items | signoff gatesim, F03 |
| Coverage of lines and branches | 90% | 99.3% and 98.8% | signoff coverage, F03 |
| Mutants, all modules and control | 85% and 70% | 86.7% and 70.0%, 10 survivors without a test yet | signoff mutants, F03 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075 | bench workload run, F03 |
| Size | about 36,000 cells | 57,111 synthesized at LANES = 2, 61,044 placed and routed | signoff size, open |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F03 |
| Utilization of the L | 45% | 47.9% routed, 43.3% placed | floorplan check, F03, open |
| Global route | no overflow | 76 edges after the trees | F03, open |
| Detailed route | no violation | 15,914 after four iterations (route cut off) | signoff routing, F03, open |
| Antennas | none | 585 nets, repair left out | signoff antenna, F03, open |
| Setup, all modes and corners | 0 or better | -2.240 ns at ss in func, 47 endpoints | signoff slack, F03, open |
| Hold, all modes and corners | 0 or better | met at ss and ff; -0.066 ns at tt (one endpoint); -0.681 ns output hold in shift at ss | signoff slack, F03, open |
| Recovery and removal | 0 or better | removal -0.063 ns at ss, -0.162 ns at tt | signoff slack, F03, open |
| Slew and capacitance | Liberty and SDC | 244 slew and 53 capacitance misses at ss | signoff electrical, F03, open |
| Port register skew | 0.5 ns | 1.602 ns on core_clk at ss | signoff clocks, F03, open |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 4.02 to 7.38 ns, 2.792 ns | clock report, F03 routed, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.95 to 3.92 ns, 0.626 ns | clock report, F03 routed, open |
| Gate clock arrival | 1.2 to 1.6 ns | core_clk gates 2.44 to 2.96 ns, lanes 1.30 to 1.46 ns | clock report, F03 routed, open |
| Clock slew | 1.0 ns | 1.762 ns at the trunk behind the root | clock report, F03 routed, open |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F03 |
| Scan chains | 8, none across a domain | 8 chains shift their patterns, functional inputs toggling | scan-shift check, F03 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F03 |
| Power at the workload | -- | 77.3 mW at tt, 48.5 mW of it in the SRAMs | signoff power, F03 |
| Static IR drop per rail | 2% | 0.040% (0.73 mV) | signoff ir, F03 |
| 684 shorts, from the routing violations | clean | 684 shorts, from the routing violations | signoff lvs, F03, open |
| 12 of 15 rules broken, 5,118 markers (m1.2 spacing 4,039) | clean | 12 of 15 rules broken, 5,118 markers (m1.2 spacing 4,039) | signoff drc, F03, open |
| Lanes region local density | 65% or less | 44 of 114 bins over, maximum 77% | placement of F03, open |

F03 comes from commit ff4148a, with the route's iteration limit and the
antenna repair set on the command line (record F03). The clock figures
marked routed use the final stage's SPEF at both corners. Timing figures
rest on the SRAMs' typical-only Liberty and are estimates, as are power and
IR drop, which use the specification's 5 mW per SRAM. The open items stand
in signoff/pending.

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
