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

The picture shows the routed layout of run F05 at the outline computed for
45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg. Unlike F04's it carries no marks of router violations.

## Status

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (about 25 minutes). The flow continues through the planned
clock trees, global and detailed routing and the final stage to GDS, and
`make signoff` runs every stage, the sign-off command, the own checks and
the hand-off views. The timing ECO stage on the routed database is in the
flow but off by default (`ECO = 1` runs it), because its detailed route
stops on 42 wires that it reads as bent (DRT-1010) on F05's layout, which
its in-session extraction turned out to trigger (record F05, section 5);
the final stage then reads the route stage's database.

Run F05 (flow of commit 71dc60b, record F05) took F04's placement over
(the same netlist and the same soft blockages; a first placement with
thinned hot spots overflowed global route by 2,053 edges and was dropped)
and ran the tree stage, global route, the stock detailed route and the
final stage on 12 threads. Global route now derates met1 and met2 by 0.55
and 0.25 (study G05), which cut met1's demand by 31%, and the detailed
route reached no violation after 13 iterations and 61 minutes (F04: 190
left after 3 hours 20 minutes); its two antenna rounds routed clean again
and left 17 antenna nets. Both stages of each synchronizer now hang on one
leaf, with the net between them kept from repair, and the flow SDC times
the register bus inputs' hold for shift.

The sign-off command ran once on the whole layout with `--record`
(verdict SIGNOFF FAIL: 22 checks pass). Routing, DRC and LVS are clean:
they failed only because their pending rows, written for F04, had nothing
left to cover, and a run of those three groups alone with the rows removed
passes all three (record F05, section 8.1). Hold, removal and output hold
are met in both modes at every corner (worst +0.042 ns at ff). Open: setup -0.637 ns at ss on 53
endpoints, the half-cycle reads of u_xfer3, whose read registers lie up to
1.4 mm from the macro (study P07 moves them beside the pins and meets
setup, but overflows global route); 17 antenna nets; 1,040 slew and 62
capacitance misses (the ECO stage's repair_design is not in the layout);
clock-pin slew at tt of 414 ps on 140 pins against 150 ps.

The own checks on F05's final layout: gated flops 90.6%, the four-state
reset simulation and the scan shift through all 8 chains pass, and each
check fails on its bad input. The floorplan and scan check now passes the
synchronizers and misses only utilization, 46.2% against 46% with
19,083 um2 of antenna diodes (44.5% without), which is now a pending row. The clock report fails:
core_clk 3.64 to 4.75 ns with 0.689 ns of skew, ddc_clk 3.09 to 3.72 ns,
gate clocks up to 1.711 ns; every leaf is padded to the latest, which the
table gate's SRAM clock pins on the west edge set, and neither a leaf span
limit nor more gate copies lowered it (study C03). The lanes region is as
dense as in F04 (73% at most), the cell count is 60,000 against the planned
36,000, and ten mutants survive the bench, nine of which change no output
port under any sequence that the specification allows (verification
document, section 9).

The next work is the ECO stage's parasitics from another session, room
for the upper west-leg row's read registers (or a macro side toward the
band), fewer clock stages to the SRAM pins at the far west edge, and the
clock-pin slew at tt.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 15 of 15 items | signoff bench, F05 |
| Bench on the synthesized and final netlists | all pass | 22 of 22 items | signoff gatesim, F05 |
| Coverage of lines and branches | 90% | 99.3% and 98.8% | signoff coverage, F05 |
| Mutants, all modules and control | 85% and 70% | 86.7% and 70.0%, 10 survivors | signoff mutants, F05 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075 | bench workload run, F05 |
| Size | about 36,000 cells | 57,111 synthesized at LANES = 2, 60,469 placed and routed (diodes apart) | signoff size, F05, open |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F05 |
| Utilization of the L | 45% | 46.2% routed, with 19,083 um2 of antenna diodes (44.5% without) | floorplan check, F05, open |
| Global route | no overflow | 78 edges after the first route, one gcell by one track after repair | F05, passed on to the detailed router |
| Detailed route | no violation | 0 after 13 iterations, and after each antenna round | signoff routing, F05 |
| Antennas | none | 17 nets | signoff antenna, F05, open |
| Setup, all modes and corners | 0 or better | -0.637 ns at ss in func, 53 endpoints | signoff slack, F05, open |
| Hold, all modes and corners | 0 or better | +0.042 ns (ff), met in both modes at ss, tt and ff | signoff slack, F05 |
| Recovery and removal | 0 or better | met | signoff slack, F05 |
| Slew and capacitance | Liberty and SDC | 1,040 slew and 62 capacitance misses at ss, ECO stage not in the layout | signoff electrical, F05, open |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.644 ns in shift against 1.2 ns) | signoff clocks, F05 |
| Clock-pin slew at tt | 150 ps | 414 ps on 140 of 6,679 pins | signoff clocks, F05, open |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.64 to 4.75 ns, 0.689 ns | clock report, F05 routed, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 3.09 to 3.72 ns, 0.285 ns | clock report, F05 routed, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.26 to 1.71 ns (table 1.711, Gram 1.688, solver 1.677) | clock report, F05 routed, open |
| Clock slew | 1.0 ns | 0.585 ns | clock report, F05 routed |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F05 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns; no cell between synchronizer stages | scan-shift and floorplan checks, F05 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F05 |
| Power at the workload | -- | 77.0 mW at tt, 48.5 mW of it in the SRAMs | signoff power, F05 |
| Static IR drop per rail | 2% | 0.041% (0.73 mV) | signoff ir, F05 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, F05 |
| DRC | clean | no marker (density not checked) | signoff drc, F05 |
| Lanes region local density | 65% or less | 18 of 52 bins over, maximum 73% | placement of F04, taken over by F05, open |

F05 comes from commit 71dc60b, with F04's synthesis, floorplan and
placement databases taken over (record F05, section 1), the tree stage and
every later one run in build/flow on 12 threads, and the final stage run
from the route stage's database. The clock figures use the final stage's
SPEF at both corners. Timing figures rest on the SRAMs' typical-only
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
(every stage to GDS; `ECO=1` adds the timing ECO on the routed database,
which stops on F05's layout),
`make handoff` (GDS, LEF, netlist, SPEF, SDC and a Liberty view per mode
and corner from the final database) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
