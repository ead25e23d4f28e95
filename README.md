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

The picture shows the routed layout of run E08 at the outline computed
for 45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

Release 1.0. The sign-off command gives SIGNOFF PASS on the layout of run
E08 (record E08), both in its normal run with `--record` and in the
release run (`--release`, nothing open), from the checkout of commit
b60855a. The specification's targets that the project's own scripts
measure are not all met: utilization (45.4% against 45%), the clock trees'
insertion, skew, gate window and clock-path slew, the lanes region's
density, and the comparison of the func timing views on the register bus
stand open in signoff/pending with their figures, and the hand-off LEF has
no sign-off check (a 'tool:' row). The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (32 minutes for commit da5b0dd, a clean clone with an empty
HOME; the later commits change records and documents). `make signoff` runs every
stage from synthesis to GDS, the timing ECO stage, the sign-off command,
the own checks on the final layout and the hand-off views; E08's stages
ran one by one in work folders, not in one `make signoff` from a clean
checkout.

Run E08 is the ECO stage of commit b60855a on run F08's route database,
in build/e08. The stage now runs three passes. The clock pass routes again
the seven clock nets that F08's global route had taken round the solver
store (0.5 pF each, the solver registers clocked up to 6.1 ns); the main
pass then times the real clocks and repaired the two delay cells that the
global route stage had put in against the late clock, with 14 cells
changed; the hold pass, with the fast corner alone and the functional SDC,
times the register bus crossings that the flow SDC sets false, and found
them met. Setup and hold are met in both modes at every corner (setup
+0.035 ns at ss in func, hold +0.044 ns at ff in shift; F08 -0.214 and
-0.031 ns). Electrical (no slew or capacitance miss), routing, antennas,
DRC (no marker), LVS (clean), clocks (register clock pins at 118 ps at tt,
port register skew 0.393 ns at most in func), crossings, equivalence,
gate-level simulation, mutants, coverage, power (83.04 mW at tt) and IR
drop (0.041%) pass. The first sign-off run of E08 failed only slack, whose
pending row had nothing left under it; the row was removed before the two
runs above.

The own checks on E08's final layout: gated flops 90.4%, the four-state
reset simulation and the scan shift through all 8 chains pass, and each
check fails on its bad input. The floorplan and scan check misses only
utilization, 45.4% against 45%. The clock report on the hand-off SPEF of
each corner fails: core_clk 3.03 to 4.15 ns with 0.763 ns of skew
(limits 3.5 and 0.6), ddc_clk 2.45 to 3.08 ns with 0.351 ns (3.0 and
0.5), gate copies 1.150 to 1.578 ns (1.2 to 1.6), and 19 clock pins over
the 0.220 ns limit at ss (F08: 37). `make handoff` writes every view; the
timing views agree with the block within 0.005 ns on 144 port paths but
carry no register bus arcs in the func mode, so the comparison and the
target fail.

Run F09 (record F09, build/s02) took F08's placement through the tree
stage with clkbuf_1 balance pads and the global route stage with no
antenna margin (study S02), detailed route and the three ECO passes. Its
final layout fills 44.9% of the L (522,491 um2), under the 45% target, but
its ECO stage's own extraction reads setup at -0.161 ns, on a solver path
behind a delay cell that the global route stage had put in against a
detoured clock, which sign-off's slack group confirms (-0.161 ns on 5
endpoints, hold met); the rest of its sign-off had not ended at this
commit. It is not the release layout.

The next work follows from records E08, S02 and F09: room at the throat of the
south edge channel under the solver store, where 64 data nets of the
store's south face enter a 54 um channel and global route detours clock
nets, and the global route stage then puts delay cells in against the
late clocks (records E08 and F09); the core_clk tree's latest leaves at
the band's west end, 1.4 mm of trunk from the root; F09 through sign-off;
the register bus arcs of the func views.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, normal run and release run | signoff, E08 |
| Bench runs on RTL | all pass | 16 of 16 items (12 runs) | signoff bench, E08 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, E08 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, E08 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, E08 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | signoff goals, E08 |
| Size | about 57,000 cells at LANES = 2 (specification, section 8.1) | 57,126 synthesized | signoff size, E08 |
| Die area goal | 3,680,000 um2 | 3,671,870 um2 | signoff goals, E08 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, E08 |
| Utilization of the L | 45% | 45.4% routed (528,154 um2 with 3,037 antenna diodes) | floorplan check, E08, open |
| Global route | no overflow | 21 edges after the first route, cleared by the detailed router | F08 |
| Detailed route | no violation | 0 (route stage of F08, then the ECO stage's route sessions) | signoff routing, E08 |
| Antennas | none | none | signoff antenna, E08 |
| Setup, all modes and corners | 0 or better | +0.035 ns at ss in func (u_solver.item[9] to u_solver.slot[2]) | signoff slack, E08 |
| Hold, all modes and corners | 0 or better | +0.044 ns at ff in shift (register bus to target table) | signoff slack, E08 |
| Slew and capacitance | Liberty and SDC | none | signoff electrical, E08 |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.393 ns at most in func) | signoff clocks, E08 |
| Clock-pin slew at tt | 150 ps | 118 ps at most | signoff clocks, E08 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.03 to 4.15 ns, 0.763 ns (F08: 3.03 to 6.11 ns, 2.629 ns) | clock report, E08, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.45 to 3.08 ns, 0.351 ns | clock report, E08, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.150 to 1.578 ns | clock report, E08, open |
| Clock-path slew at ss | 0.220 ns | 0.389 ns, 19 pins over (1 at tt, none at ff) | clock report, E08, open |
| Gated flops | 85% or more | 90.4% | gated-flops check, E08 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns | scan-shift and floorplan checks, E08 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, E08 |
| axil_clk phases at resets, realignments and test_mode changes | none under 12 ns (6 ns at a test_mode change) | none, 6 runs (RTL, zero delay) | axil-phase check, E08 |
| Power at the workload | -- | 83.04 mW at tt | signoff power, E08 |
| Static IR drop per rail | 2% (block's share 0.5%) | 0.041% (0.73 mV) | signoff ir, E08 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, E08 |
| DRC | clean | no marker | signoff drc, E08 |
| Hand-off LEF | sign-off's lef check | no sign-off check for a block without a level above (sign-off 1.6d); own LEF check passes | check_lef.py, E08, open (tool) |
| Timing views against the block | within 0.050 ns | 0.005 ns on 144 port paths; 24 register bus paths of func not in the views | compare_abstract.py, E08, open |
| Lanes region local density | 65% or less | 14 of 123 bins over, maximum 76.6% | placement of F08 (E08's), open |

E08 ran in build/e08 on the route database of run F08, whose placement
ran with the scripts of commit 7c1c458 and the read register setting of
commit 8167218, and whose tree stage and later stages ran with the flow of
commit 218a346; E08's ECO stage and final stage, the sign-off command and
the own checks ran from the checkout of commit b60855a, whose RTL, bench
and constraints are those of F07 (commit a83f684). Figures marked F08 are
that run's (record F08). The clock figures use the SPEF that `make
handoff` extracts for each corner with the kit's rules. Timing figures
rest on the SRAMs' typical-only Liberty and are estimates, as are power
and IR drop, which use the specification's 5 mW per SRAM. The open items
stand in signoff/pending.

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
(every stage to GDS with the timing ECO stage's clock, main and hold
passes on the routed database, records E03 and E08; `ECO=0` leaves the
ECO out),
`make reset-count` (the transfer cycles that the stepped resets hit, in a
build of its own outside the sign-off bench), `make axil-phase` (every
axil_clk phase inside the design at resets, realignments and test_mode
changes, in a probe build of the bench; part of `make checks`), `make handoff` (GDS, LEF,
netlist, SPEF of each corner, SDC and a Liberty view per mode and corner
from the final database, the LEF check and the comparison of the views
with the block's own port timing) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
