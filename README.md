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

The picture shows the routed first full pass (run F01 of the runs table),
as the flow's final report draws it, reduced with ImageMagick: the south row
of two transfer tables and the solver store, the two memory rows at the
north end of the west leg, the logic band between them and into the east
leg, and the detailed router's remaining violations as white marks.

## Status

The design is not signed off. The RTL, the bench with coverage, the
constraints and the flow through placement run in CI from a clean checkout
(about 25 minutes). The flow continues through the planned clock trees,
global and detailed routing, a routed timing ECO stage and the final stage
to GDS, and `make signoff` runs every stage, the sign-off command, the own
checks and the hand-off views.

At the specification's 45% outline the fourth memory arrangement now has
no global-route overflow when placed, once every memory top edge lies
within 0.4 um above a tile boundary of the global router (record A03), and
98 overflowing edges are left after the clock trees in run F02.
Run F02 also found that the flow's stage SDCs had lost the crossing
exceptions' pins at scan replacement, so that runs up to F01 placed and
repaired without hold checks on core_clk and ddc_clk. F02 reached global
route with setup at -0.086 ns, and its detailed route had not ended when it
was stopped, so the last sign-off figures are still those of run F01 at the
34% outline. With the trunk buffers 600 um apart (record C02) every gate
copy meets its window, while insertion is still about 1 ns over. The next
work is the full detailed route with the ECO stage and the whole sign-off
run, a faster trunk for the insertion delay, and the lanes region's
density.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 11 of 11 | signoff bench |
| Bench on the synthesized and final netlists | all pass | 22 of 22 items | signoff gatesim, F01 |
| Coverage of lines and branches | 90% | 99.3% and 98.8% | signoff coverage |
| Mutants, all modules and control | 85% and 70% | 86.7% and 70.0% | signoff mutants |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075 | bench workload run |
| Size | about 36,000 cells | 57,111 synthesized at LANES = 2 | signoff size, open |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F01 |
| Utilization of the L | 45% | 43.3% placed at the 45% outline | floorplan check, F02 |
| Global route | no overflow | 98 edges after the trees, 13 tiles | F02, open |
| Detailed route | no violation | 7,715 after four iterations (F01); F02 not ended | signoff routing, F01, open |
| Antennas | none | 487 nets, repair left out | signoff antenna, F01, open |
| Setup, all modes and corners | 0 or better | -2.099 ns at ss in func (F01); -0.086 ns at global route (F02, flow SDC) | signoff slack, F01, open |
| Hold, all modes and corners | 0 or better | -1.236 ns at ss, -0.451 ns at ff | signoff slack, F01, open |
| Slew and capacitance | Liberty and SDC | 231 slew and 66 capacitance misses | signoff electrical, F01, open |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.67 to 4.53 ns, 0.447 ns | clock report, C02, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 3.01 to 3.57 ns, 0.233 ns | clock report, C02, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.21 to 1.58 ns, every copy early and late | clock report, C02 |
| Clock slew | 1.0 ns | 0.466 ns (C02); 1.652 ns on the F01 layout | clock report, open |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F01 |
| Scan chains | 8, none across a domain | 8 chains shift their patterns, functional inputs toggling | scan-shift check, F01 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F01 |
| Power at the workload | -- | 75.6 mW, 48.5 mW of it in the SRAMs | signoff power, F01 |
| Static IR drop per rail | 2% | 0.038% | signoff ir, F01 |
| LVS | clean | 462 shorts, from the routing violations | signoff lvs, F01, open |
| DRC | clean | 12 of 15 rules broken (m1.2 spacing 1,848 markers) | signoff drc, F01, open |
| Lanes region local density | 65% or less | 44 of 114 bins over, maximum 77% | placement of F02, open |

The F01 figures come from commit 51cb3ef with the command-line settings
that record F01 names, and its final stage from d95fe19. F02 comes from
commit d3d30b0 through the clock trees and from 7047558 at global route
(record F02). C02 is the tree stage of commit d3d30b0 run again on the F02
placement with 600 um between trunk buffers, which the flow now takes. The
clock figures of F02 and C02 use placement parasitics. Timing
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
