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

The picture shows the routed layout of run E09 at the outline computed
for 45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

Release 1.1. The sign-off command gives SIGNOFF PASS on the layout of run
E09 (record E09), in its normal run with `--record` from the checkout of
commit 882e414 (29 groups), in the release run (`--release`, 30 groups,
the record group among them, nothing refused; inputs below) and in `make
signoff` of the release commit 2ec41f9 (run F10). E09 fills 44.9% of the L, within the 45% target, which release 1.0
(run E08, 45.4%) missed. The block is not signed off at every target:
the clock trees' insertion, skew, gate window and clock-path slew, the
lanes region's density and the comparison of the func timing views on the
register bus stand open in signoff/pending with their figures, and the
hand-off LEF has no sign-off check (a 'tool:' row). E09's clock trees are
worse than E08's (core_clk 3.05 to 5.34 ns with 1.868 ns of skew, against
3.03 to 4.15 ns and 0.763 ns). The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (30 minutes for the release commit 2ec41f9, a clean clone
with an empty HOME). `make signoff` runs every stage from synthesis to GDS, the timing
ECO stage, the sign-off command, the own checks on the final layout and
the hand-off views. E09's stages ran in work folders. A `make signoff` of
commit 882e414 in a clean clone with an empty HOME (run F10) built every
stage from synthesis to GDS in 3 h 16 min and gave E09's layout: the same
synthesized netlist, global route (3,592,643 um) and detailed route
(2,688,122 um, 458,576 vias), the same ECO stage report line for line, a
final SPEF equal to E09's but for its date line and a GDS of the same size
that differs only in its timestamps. Its sign-off compared the figures
with release 1.0's runs/signoff.csv and was stopped. `make signoff` of the
release commit (2ec41f9) in that clone found every stage built and gave
SIGNOFF PASS (29 groups, E09's figures to the last digit, the record group
passed) and exits 2 on two own items only: the clock report and the
hand-off views' comparison (record F10). That target ran the clock report
before the hand-off views, on the placement estimate (core_clk 3.16 to
3.97 ns); commit 5b28c10 runs the views first and gives the report their
SPEF, and `make checks` with that SPEF in the clone gives the clock
figures of the table below. The release run was made from the working
tree of commit 51287b3 with this release's runs/signoff.csv, whose
sign-off inputs equal the release commit's but for the pending list
(the utilization row, whose target E09 meets, was taken off during the
run).

Run E09 is the ECO stage of commit 882e414 on the route database of run
F09, which took run F08's placement through the tree stage with clkbuf_1
leaf balance pads and the global route stage with no antenna margin
(study S02), and through detailed route. F09's own ECO stage missed setup
by 0.161 ns behind a delay cell that the global route stage had put in
against a detoured clock, and its clkbuf_1 pads put 338 clock-tree pins
over the SDC's 0.220 ns clock-path limit at ss (record F09). The main
pass now makes each clock driver whose net is over 0.20 ns at ss larger
(287 pads to clkbuf_2 on F09) and makes delay cells shorter where the
path misses the setup margin and hold keeps 0.10 ns (one, to buf_1). On
E09 setup and hold are met in both modes at every corner (setup +0.094 ns
at ss in func, hold +0.035 ns at ff); electrical (no slew or capacitance
miss), routing, antennas, DRC (no marker), LVS (clean), clocks (register
clock pins at 119 ps at tt, port register skew 0.435 ns at most in func),
crossings, equivalence, gate-level simulation, mutants, coverage, power
(81.95 mW at tt) and IR drop (0.041%) pass.

The own checks on E09's final layout: the floorplan and scan check passes
(utilization 44.9%, 522,859 um2 with taps and 2,551 antenna diodes), gated
flops 90.4%, the four-state reset simulation, the scan shift through all 8
chains and the axil_clk phase check pass, and each check fails on its bad
input. The clock report on the hand-off SPEF of each corner fails: core_clk
3.05 to 5.34 ns with 1.868 ns of skew (limits 3.5 and 0.6), ddc_clk 2.46 to
3.04 ns with 0.304 ns (3.0 and 0.5), gate copies 1.158 to 1.555 ns (1.2 to
1.6), and 26 clock pins over 0.220 ns at ss. The solver region's latest
sinks lie behind a leaf pad net that the main pass's route took round the
solver store's north face (228 um of wire for 27 um, 0.989 ns of slew) and
behind the solver copy's spot net, which the tree stage laid across the
store. `make handoff` writes every view; the timing views agree with the
block within 0.004 ns on 144 port paths but carry no register bus arcs in
the func mode, so the comparison and the target fail.

Study S03 (tree stage on F08's placement, settings off by default at this
commit) gives the leaf pad that drives a leaf buffer clkbuf_2 where
clkbuf_1 would leave that input over 0.15 ns at ss (391 pads, +632 um2,
every leaf pad at 0.15 ns or less on the tree stage's estimate) and cuts a
gate copy group whose spot falls inside a macro, so that no solver copy
drives sinks on both sides of the solver store; it has not had a detailed
route.

The next work follows from records E09 and F09 and study S03: a full run
with S03's tree settings; the core_clk tree's latest leaves at the band's
west end, 1.4 mm of trunk from the root; room at the throat of the south
edge channel under the solver store; the register bus arcs of the func
views.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, normal run; release run below | signoff, E09 |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 groups, nothing refused | signoff --release, E09 |
| Bench runs on RTL | all pass | 16 of 16 items (12 runs) | signoff bench, E09 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, E09 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, E09 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, E09 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | signoff goals, E09 |
| Size | about 57,000 cells at LANES = 2 (specification, section 8.1) | 57,126 synthesized | signoff size, E09 |
| Die area goal | 3,680,000 um2 | 3,671,870 um2 | signoff goals, E09 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, E09 |
| Utilization of the L | 45% | 44.9% routed (522,859 um2 with 2,551 antenna diodes) | floorplan check, E09 |
| Global route | no overflow | 29 edges after the first route, cleared by the detailed router | F09 |
| Detailed route | no violation | 0 (route stage of F09, then the ECO stage's route sessions) | signoff routing, E09 |
| Antennas | none | none | signoff antenna, E09 |
| Setup, all modes and corners | 0 or better | +0.094 ns at ss in func (u_target.u_macro dout1[19] to u_target.rdata1[19]) | signoff slack, E09 |
| Hold, all modes and corners | 0 or better | +0.035 ns at ff (u_solver.stage_operand[25] to u_solver.hold_a_re[26]) | signoff slack, E09 |
| Slew and capacitance | Liberty and SDC | none | signoff electrical, E09 |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.435 ns at most in func) | signoff clocks, E09 |
| Clock-pin slew at tt | 150 ps | 119 ps at most | signoff clocks, E09 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.05 to 5.34 ns, 1.868 ns (E08: 3.03 to 4.15 ns, 0.763 ns) | clock report, E09, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.46 to 3.04 ns, 0.304 ns | clock report, E09, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.158 to 1.555 ns | clock report, E09, open |
| Clock-path slew at ss | 0.220 ns | 0.989 ns, 26 pins over (3 at tt, 3 at ff; E08: 19 at ss) | clock report, E09, open |
| Gated flops | 85% or more | 90.4% | gated-flops check, E09 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns | scan-shift and floorplan checks, E09 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, E09 |
| axil_clk phases at resets, realignments and test_mode changes | none under 12 ns (6 ns at a test_mode change) | none, 6 runs (RTL, zero delay) | axil-phase check, E09 |
| Power at the workload | -- | 81.95 mW at tt | signoff power, E09 |
| Static IR drop per rail | 2% (block's share 0.5%) | 0.041% (0.73 mV) | signoff ir, E09 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, E09 |
| DRC | clean | no marker | signoff drc, E09 |
| Hand-off LEF | sign-off's lef check | no sign-off check for a block without a level above (sign-off 1.6d); own LEF check passes | check_lef.py, E09, open (tool) |
| Timing views against the block | within 0.050 ns | 0.004 ns on 144 port paths; 24 register bus paths of func not in the views | compare_abstract.py, E09, open |
| Lanes region local density | 65% or less | 14 of 123 bins over, maximum 76.6% | placement of F08 (E09's), open |
| `make signoff` from a clean checkout | SIGNOFF PASS and every own check | SIGNOFF PASS; exit 2 on the clock report and the views' comparison (both open above) | make signoff of 2ec41f9 in F10's clean clone of 882e414, F10 |

E09 ran in build/e09 on the route database of run F09 (build/s02), whose
placement is run F08's (scripts of commit 7c1c458 and the read register
setting of commit 8167218) and whose tree stage, global route and
detailed route ran with the flow of commit b60855a; E09's ECO stage and
final stage, the sign-off command and the own checks ran from the
checkout of commit 882e414, whose RTL, bench and constraints are those of
F07 (commit a83f684). Figures marked E08 are release 1.0's (record E08).
The clock figures use the SPEF that `make handoff` extracts for each
corner with the kit's rules. Timing figures rest on the SRAMs'
typical-only Liberty and are estimates, as are power and IR drop, which
use the specification's 5 mW per SRAM. The open items stand in
signoff/pending.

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
