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

The picture shows the routed layout of run F08 at the outline computed
for 45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (28 minutes for commit 66920bb; the later commits change
documents and records only). `make signoff` runs every stage from
synthesis to GDS, the timing ECO stage, the sign-off command, the own
checks on the final layout and the hand-off views.

The latest layout through sign-off is run F08 (record F08): F07's
synthesis placed again with the xfer3 read registers beside the macro's
read face, new clock trees (a ddc_clk south line to the NCO, the notch
kept out of clock routes, merged gate copy groups, memory pins on copies
of their own, a copy margin of 0.06 ns) and an antenna margin of 10% at
global route, then detailed route and the default ECO stage, in build/f08.
Its placement ran with the scripts of commit 7c1c458 and the read register
setting that commit 8167218 put into the flow settings, and the tree stage
and every stage after it with the flow of commit 218a346. The sign-off
command ran on its layout with `--record` from the checkout of commit
797c52e: SIGNOFF OPEN, 28 groups pass and slack is open under its pending
row. The xfer3 read paths, -0.432 ns in E03a, now meet: the fix at
placement holds to the end. Setup misses by 0.214 ns at ss in func on 5
solver endpoints (TNS -0.322 ns), whose launch registers are clocked at
6.1 ns, because the global route took three clock nets of a solver gate
copy, which the tree stage had put into the 55 um channel below the solver
store, round the store at about 0.5 pF each. Hold misses by 0.031 ns at ff
in both modes on 4 register bus to target-table paths, which the ECO stage
read as met: with both corners in one session the divided register bus
clock takes the slow corner's latency up to its divider at the fast
corner. Electrical (no slew or capacitance miss), routing, antennas, DRC
(no marker), LVS (clean), clocks (register clock pins at 118 ps at tt,
port register skew 0.237 ns at most), crossings, equivalence, gate-level
simulation, mutants, coverage, power (83.32 mW at tt) and IR drop (0.041%)
pass.

The own checks on F08's final layout: gated flops 90.4%, the four-state
reset simulation and the scan shift through all 8 chains pass, and the
axil_clk phase check passes on the RTL. The floorplan and scan check
misses only utilization, 45.4% against 45% (the antenna margin saved 1,712
diodes, and the leaf balance took as much area again in pads). The clock
report on the hand-off SPEF of each corner fails: core_clk 3.03 to 6.11 ns
with 2.629 ns of skew (the solver region behind the detoured nets), gate
copies 1.150 to 2.316 ns, and 37 clock pins over the 0.220 ns limit at
ss. ddc_clk improved to 2.45 to 3.20 ns with 0.469 ns of skew, which meets
the skew limit (E03a: 2.76 to 3.83 ns, 0.747 ns). `make handoff` writes
every view; the timing views agree with the block within 0.005 ns on 144
port paths but carry no register bus arcs in the func mode, so the
comparison and the target fail.

Run E03a, the ECO stage on F07's route database, stays the routed layout
with met hold and the better core_clk tree (2.72 to 3.58 ns, 0.541 ns of
skew), at -0.432 ns of setup on the xfer3 read paths; the integration and
release notes quote it. Study A04 turned xfer3 MX: its read registers'
leaves came 0.31 ns earlier, but another outlying copy kept core_clk's
latest leaf where it was, and global route overflowed 66 edges.

The next work follows from F08's record: clock cells placed on the side
of a memory where their sinks are and kept out of narrow channels, gate
copies on trunk points chosen by the arrival that their route gives (or
trunks that reach the band's west end and the west leg's top inside the
gate window), the ECO stage's hold repair timed at the fast corner in a
session of its own, and the register bus arcs of the func views.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 16 of 16 items (12 runs) | signoff bench, F08 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, F08 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, F08 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, F08 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | signoff goals, F08 |
| Size | about 57,000 cells at LANES = 2 (specification, section 8.1) | 57,126 synthesized | signoff size, F08 |
| Die area goal | 3,680,000 um2 | 3,671,870 um2 | signoff goals, F08 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F08 |
| Utilization of the L | 45% | 45.4% routed (528,180 um2 with 3,036 antenna diodes) | floorplan check, F08, open |
| Global route | no overflow | 21 edges after the first route, cleared by the detailed router | F08 |
| Detailed route | no violation | 0 (route stage of F08, then the ECO route of 56 nets and one antenna round) | signoff routing, F08 |
| Antennas | none | none | signoff antenna, F08 |
| Setup, all modes and corners | 0 or better | -0.214 ns at ss in func, 5 solver endpoints (xfer3 read paths met) | signoff slack, F08, open |
| Hold, all modes and corners | 0 or better | -0.031 ns at ff, 4 endpoints in each mode (E03a: +0.072 ns) | signoff slack, F08, open |
| Slew and capacitance | Liberty and SDC | none | signoff electrical, F08 |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.237 ns at most in func) | signoff clocks, F08 |
| Clock-pin slew at tt | 150 ps | 118 ps at most | signoff clocks, F08 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.03 to 6.11 ns, 2.629 ns (E03a: 2.72 to 3.58 ns, 0.541 ns) | clock report, F08, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.45 to 3.20 ns, 0.469 ns | clock report, F08, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.150 to 2.316 ns (E03a: 1.250 to 1.632 ns) | clock report, F08, open |
| Clock-path slew at ss | 0.220 ns | 0.942 ns, 37 pins over (E03a: 0.379 ns, 42 over) | clock report, F08, open |
| Gated flops | 85% or more | 90.4% | gated-flops check, F08 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns | scan-shift and floorplan checks, F08 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F08 |
| axil_clk phases at resets, realignments and test_mode changes | none under 12 ns (6 ns at a test_mode change) | none, 6 runs (RTL, zero delay) | axil-phase check, commit 797c52e |
| Power at the workload | -- | 83.32 mW at tt | signoff power, F08 |
| Static IR drop per rail | 2% (block's share 0.5%) | 0.041% (0.73 mV) | signoff ir, F08 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, F08 |
| DRC | clean | no marker | signoff drc, F08 |
| Hand-off LEF | sign-off's lef check | no sign-off check for a block without a level above (sign-off 1.6d); own LEF check passes | check_lef.py, F08, open (tool) |
| Timing views against the block | within 0.050 ns | 0.005 ns on 144 port paths; 24 register bus paths of func not in the views | compare_abstract.py, F08, open |
| Lanes region local density | 65% or less | 14 of 123 bins over, maximum 76.6% | placement of F08, open |

F08 ran in build/f08 from F07's synthesis: placement with the scripts of
commit 7c1c458 and the read register setting of commit 8167218, the tree
stage and every later stage with the flow of commit 218a346; the sign-off
command and the own checks ran from the checkout of commit 797c52e, whose
RTL, bench and constraints are those of F07 (commit a83f684). Figures
marked F07 and E03a are those runs' (records F07 and E03). The clock
figures use the SPEF that `make handoff` extracts for each corner with the
kit's rules. Timing figures rest on the SRAMs' typical-only Liberty and
are estimates, as are power and IR drop, which use the specification's
5 mW per SRAM. The open items stand in signoff/pending.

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
(every stage to GDS with the timing ECO on the routed database, record
E03; `ECO=0` leaves the ECO out),
`make reset-count` (the transfer cycles that the stepped resets hit, in a
build of its own outside the sign-off bench), `make axil-phase` (every
axil_clk phase inside the design at resets, realignments and test_mode
changes, in a probe build of the bench; part of `make checks`), `make handoff` (GDS, LEF,
netlist, SPEF of each corner, SDC and a Liberty view per mode and corner
from the final database, the LEF check and the comparison of the views
with the block's own port timing) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
