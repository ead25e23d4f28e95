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

The picture shows the routed layout of run F07 at the outline computed for
45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (29 minutes for commit 545208e). `make signoff` runs every
stage from synthesis to GDS, the sign-off command, the own checks on the
final layout and the hand-off views.

Run F07 (flow of commit a83f684, record F07) is the first full pass of the
RTL with the bus clock phase input axil_phase and of the new clock trees:
trunks of clkinv_8 and clkinv_16 pairs 550 um apart, a south-east core_clk
branch, the ddc_clk pin below the first south-row channel with a trunk to
the middle of the lanes band, every gate copy on the trunk with a route to
its spot, and every net below the trunk split until its slew is 0.18 ns
with placement parasitics (study C05). Repair before and after global
route keeps 50% slew and 30% capacitance margins, and the outline grew to
3.672 mm2 of the 3.680 mm2 goal. The final stage read the route stage's
database, since the timing ECO stage, which on F06's layout took setup from
-0.411 to -0.246 ns, left the slew misses on detoured reroutes and took
2 h 24 min (record E02); it runs only with `ECO=1`.

The sign-off command ran once on F07's whole layout with `--record`
(verdict SIGNOFF OPEN: 27 groups pass, and the two that miss, slack and
electrical, stand on the pending list). Setup misses by 0.367 ns at ss in
func on 4 endpoints, the half-cycle read of xfer3's port 1 into read
registers that the placement put about 1.5 mm from the macro (F06: 0.411 ns
on 9). Slew and capacitance misses fell to 30 and 4 (F06: 211 and 15), on a
handful of long nets. Hold is met in both modes at every corner
(+0.072 ns), and routing, antennas, DRC (no marker), LVS, clocks, crossings,
equivalence, gate-level simulation, power and IR drop pass. The release run
(`--release`, record F07) gives SIGNOFF FAIL: 28 groups pass, and it
refuses slack and electrical, which release bars do not allow to stand
open.

The own checks on F07's final layout: gated flops 90.6%, the four-state
reset simulation and the scan shift through all 8 chains pass, and each
check fails on its bad input. The floorplan and scan check misses only
utilization, 45.4% against 45% (F06: 45.5%). The clock report on the
hand-off SPEF of each corner fails: core_clk 2.73 to 3.58 ns with 0.540 ns
of skew, ddc_clk 2.76 to 3.83 ns with 0.748 ns, gate copies 1.249 to
1.632 ns, and 42 clock pins over the 0.220 ns limit at ss (F06: 3.09 to
4.10 ns, 0.646 ns, 2.63 to 3.22 ns, 1.18 to 1.76 ns, 236 pins). The latest
ddc_clk sinks hang on one ungated tap whose route took 0.38 ns of slew once
routed. `make handoff` writes every view; the LEF passes the project's own
LEF check, and the timing views agree with the block within 0.005 ns on
144 port paths but carry no register bus arcs in the func mode, so the
comparison and the target fail.

The next work is the ddc_clk ungated tap and the lanes copies' pads (study
C05 gives a tree with the ddc_clk leaves 0.12 ns earlier), the xfer3 read
registers beside their macro, the ECO stage's reroutes by the incremental
global router so that its repair of the few long nets holds, and the
register bus arcs of the func views.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 16 of 16 items (12 runs) | signoff bench, F07 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, F07 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, F07 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, F07 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | signoff goals, F07 |
| Size | about 57,000 cells at LANES = 2 (specification, section 8.1) | 57,126 synthesized | signoff size, F07 |
| Die area goal | 3,680,000 um2 | 3,671,870 um2 | signoff goals, F07 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F07 |
| Utilization of the L | 45% | 45.4% routed (528,227 um2 with 11,881 um2 of antenna diodes) | floorplan check, F07, open |
| Global route | no overflow | 32 edges after the first route, cleared by the detailed router | F07 |
| Detailed route | no violation | 0 after 14 iterations and two antenna rounds | signoff routing, F07 |
| Antennas | none | none | signoff antenna, F07 |
| Setup, all modes and corners | 0 or better | -0.367 ns at ss in func, 4 endpoints | signoff slack, F07, open |
| Hold, all modes and corners | 0 or better | +0.072 ns, met in both modes at ss, tt and ff | signoff slack, F07 |
| Slew and capacitance | Liberty and SDC | 30 slew and 4 capacitance misses at ss | signoff electrical, F07, open |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.309 ns at most) | signoff clocks, F07 |
| Clock-pin slew at tt | 150 ps | 123 ps at most | signoff clocks, F07 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 2.73 to 3.58 ns, 0.540 ns | clock report, F07 routed, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.76 to 3.83 ns, 0.748 ns | clock report, F07 routed, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.249 to 1.632 ns | clock report, F07 routed, open |
| Clock-path slew at ss | 0.220 ns | 0.379 ns, 42 pins over | clock report, F07 routed, open |
| Gated flops | 85% or more | 90.6% | gated-flops check, F07 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns | scan-shift and floorplan checks, F07 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F07 |
| Power at the workload | -- | 82.32 mW at tt | signoff power, F07 |
| Static IR drop per rail | 2% (block's share 0.5%) | 0.041% (0.73 mV) | signoff ir, F07 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, F07 |
| DRC | clean | no marker | signoff drc, F07 |
| Hand-off LEF | sign-off's lef check | no sign-off check for a block without a level above; own LEF check passes | check_lef.py, F07, open (tool) |
| Timing views against the block | within 0.050 ns | 0.005 ns on 144 port paths; 24 register bus paths of func not in the views | compare_abstract.py, F07, open |
| Lanes region local density | 65% or less | 14 of 123 bins over, maximum 77.4% | placement of F07, open |

F07 comes from commit a83f684 (flow and RTL), run in build/flow from
synthesis, with the sign-off command run from the checkout of commit c42b66b,
whose RTL, bench and flow are those of a83f684. The clock figures use the SPEF that `make handoff` extracts
for each corner with the kit's rules. Timing figures rest on the SRAMs'
typical-only Liberty and are estimates, as are power and IR drop, which use
the specification's 5 mW per SRAM. The open items stand in signoff/pending.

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
which on F06's layout gained setup but kept the slew misses, record E02),
`make reset-count` (the transfer cycles that the stepped resets hit, in a
build of its own outside the sign-off bench), `make handoff` (GDS, LEF,
netlist, SPEF of each corner, SDC and a Liberty view per mode and corner
from the final database, the LEF check and the comparison of the views
with the block's own port timing) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
