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

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (about 30 minutes). The flow continues through the planned
clock trees, global and detailed routing, a routed timing ECO stage and the
final stage to GDS, and `make signoff` runs every stage, the sign-off
command, the own checks and the hand-off views.

Run F04 (flow of commit a4dd01e, record F04) is the current pass. Its
outline is computed for 45% routed utilization, the channel mouths and the
notch corner are placed at 41 to 50% density instead of up to 70%, the
root clock buffer drives the stem alone and the trunk buffers stand 800 um
apart, and the flow SDC no longer asks for hold repair between core_clk
and axil_clk. Every regional gate then takes its clock inside 1.2 to
1.6 ns, global route has no overflow (F03: 76 edges), and repair at global
route ends with no setup miss and 63 hold buffers (F03: -1.351 ns and 818).
The stock detailed route came down to 190 violations after twelve
iterations (F03: 5,448 after seven), but from iteration 11 on each
iteration took half an hour, mostly on one thread in the band over the
solver store and at the notch corner, so it was stopped after 3 hours 20
minutes. A route of the same global route cut off after seven iterations
goes on to the final stage and the sign-off run. Until that run is
recorded, the sign-off figures below are those of run F03, whose route was
cut off after four iterations, and its DRC, LVS and antenna figures are
those of an unfinished route.

Clock insertion misses its limits by about 0.9 ns (core_clk) and 0.6 ns
(ddc_clk) already with placement parasitics, because below a gate at 1.2 to
1.6 ns the gate, the planned levels and the builder's tree take 2.3 to
2.8 ns at ss. The lanes region is as dense as in F03 (73% at most), the cell
count is 61,000 against the planned 36,000, and ten mutants survive the
bench, nine of which change no output port under any sequence that the
specification allows (verification document, section 9).

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 15 of 15 items | signoff bench, commit 4baf12d |
| Bench on the synthesized and final netlists | all pass | 22 of 22 items | signoff gatesim, F03 |
| Coverage of lines and branches | 90% | 99.3% and 98.8% | signoff coverage, commit 4baf12d |
| Mutants, all modules and control | 85% and 70% | 86.7% and 70.0%, 10 survivors | signoff mutants, commit 4baf12d |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075 | bench workload run, commit 4baf12d |
| Size | about 36,000 cells | 57,111 synthesized at LANES = 2, 61,044 placed and routed | signoff size, F03, open |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F03 |
| Utilization of the L | 45% | 40.9% placed (F04); 47.9% routed (F03) | floorplan check, open until F04 is routed |
| Global route | no overflow | 0 edges after the trees and repair | F04 |
| Detailed route | no violation | 190 after twelve iterations, stock route stopped | F04, open |
| Antennas | none | 18 nets after repair at global route (F04); 585 nets (F03) | F04 global route, signoff antenna F03, open |
| Setup, all modes and corners | 0 or better | +0.004 ns at global route (F04); -2.240 ns at ss in func, 47 endpoints (F03 routed) | F04 flow, signoff slack F03, open |
| Hold, all modes and corners | 0 or better | met at ss and ff; -0.066 ns at tt (one endpoint); -0.681 ns output hold in shift at ss | signoff slack, F03, open |
| Recovery and removal | 0 or better | removal -0.063 ns at ss, -0.162 ns at tt | signoff slack, F03, open |
| Slew and capacitance | Liberty and SDC | 244 slew and 53 capacitance misses at ss | signoff electrical, F03, open |
| Port register skew | 0.5 ns | 1.602 ns on core_clk at ss | signoff clocks, F03, open |
| Clock-pin slew at tt | 150 ps | 266 ps | signoff clocks, F03, open |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.64 to 4.37 ns, 0.332 ns (F04 placed); 4.02 to 7.38 ns, 2.792 ns (F03 routed) | clock report, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 3.06 to 3.64 ns, 0.244 ns (F04 placed); 2.95 to 3.92 ns, 0.626 ns (F03 routed) | clock report, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.26 to 1.54 ns (F04 placed); core_clk gates 2.44 to 2.96 ns (F03 routed) | clock report, open |
| Clock slew | 1.0 ns | 0.528 ns (F04 placed); 1.762 ns (F03 routed) | clock report, open |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F03 |
| Scan chains | 8, none across a domain | 8 chains shift their patterns, functional inputs toggling | scan-shift check, F03 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F03 |
| Power at the workload | -- | 77.3 mW at tt, 48.5 mW of it in the SRAMs | signoff power, F03 |
| Static IR drop per rail | 2% | 0.040% (0.73 mV) | signoff ir, F03 |
| LVS | clean | 684 shorts, from the routing violations | signoff lvs, F03, open |
| DRC | clean | 12 of 15 rules broken, 5,118 markers (m1.2 spacing 4,039) | signoff drc, F03, open |
| Lanes region local density | 65% or less | 18 of 52 bins over, maximum 73% | placement of F04, open |

F03 comes from commit ff4148a, with the route's iteration limit and the
antenna repair set on the command line (record F03), and F04 from commit
a4dd01e. The clock figures marked routed use the final stage's SPEF at both
corners, those marked placed the trees with placement parasitics. Timing
figures rest on the SRAMs' typical-only Liberty and are estimates, as are
power and IR drop, which use the specification's 5 mW per SRAM. The open
items stand in signoff/pending.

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
