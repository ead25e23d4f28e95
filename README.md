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

The picture shows the routed layout of run F06 at the outline computed for
45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

The design is not signed off. The RTL, the bench with coverage and
mutants, the constraints and the flow through placement run in CI from a
clean checkout (28 minutes for commit ee846e6). The flow continues through
the planned clock trees, global and detailed routing and the final stage
to GDS, and `make signoff` runs every stage, the sign-off command, the own
checks and the hand-off views. The timing ECO stage on the routed database
now takes its parasitics from a session of its own and no longer stops on
DRT-1010, but on F05's layout its hold repair turned the tone_ready input
buffer into a delay cell and left setup at -1.944 ns, so it runs only with
`ECO = 1` (record E01).

Run F06 (flow of commit 10dfaea, record F06) took F05's placement (F04's)
and ran the tree stage, global route, the stock detailed route and the
final stage on 12 threads. Its trees have new trunk branches on the port,
a gate copy of its own on the trunk for every far memory clock pin, and
leaves of up to 20 flops that drive them directly (study C04); memory
inputs with a far driver get a buffer outside the macro face before global
route, and repair keeps 25% slew and 20% capacitance margins (study G06).
The clock-path slew limit of the SDCs is now 0.220 ns at ss, derived from
the 150 ps at tt that sign-off sets (specification, section 7.6). F06's
final stage read the route stage's database.

The RTL now has the bus clock phase input axil_phase (commit 176e805): the
divider aligns axil_clk to the master's bus clock glitch-free and keeps the
register bus in reset until the alignment is locked (specification, section
7.1; interface, section 1.6). A review of the change against the
requirements gave eight cases (P1 to P8 in the design review), all fixed. The bench
drives the pin from its bus master, and its runs phase_reset and
phase_error cover joint resets at both phases, power-on releases and phase
errors in mid-traffic (verification, section 4.2). This RTL has not been
through the flow yet: F06's layout is of the RTL before it.

The sign-off command ran once on F06's whole layout with `--record`, from a
worktree of commit 10dfaea (verdict SIGNOFF FAIL, see record F06). The
antenna and clocks groups have nothing left to fail: no antenna net, the
register clock pins within 150 ps at tt and the port register skew within
its bound; they fail only because their pending rows, written for F05, had
nothing left to cover, and those rows are now removed. Setup misses by
0.411 ns at ss on 9 endpoints inside the solver (F05: 0.637 ns on 53, the
u_xfer3 half-cycle reads, which now pass). Slew and capacitance misses fell
to 211 and 15 (F05: 1,040 and 62). Routing, DRC (0 markers) and LVS
are clean, hold is met in both modes at every corner (+0.017 ns), and
gate-level simulation, equivalence, crossings, power and IR drop pass.

The own checks on F06's final layout: gated flops 90.6%, the four-state
reset simulation and the scan shift through all 8 chains pass, and each
check fails on its bad input. The floorplan and scan check misses only
utilization, 45.5% against 45% (F05: 46.2%), which stands on the pending
list. The clock report fails: core_clk 3.09 to 4.10 ns with 0.646 ns of
skew, ddc_clk 2.63 to 3.22 ns, gate clocks 1.18 to 1.76 ns (F05: 3.64 to
4.75, 0.689, 3.09 to 3.72 and 1.26 to 1.71 ns), and 236 clock-tree pins
over the new 0.220 ns clock-path limit at ss, the trunks and routes being
laid for the former 1.0 ns. The lanes region keeps F04's density (73% at
most).

The next work is the clock trunks and routes for the 0.220 ns limit, with
a tap buffer for each gate copy so that copies do not slow the trunk, and
the solver's far sinks on copies of their own; the ECO stage's hold repair
kept off port input buffers with little setup slack; the outline grown
within the die area goal for utilization; room for the upper west-leg
row's read registers; and the axil_phase RTL through the flow.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs on RTL | all pass | 16 of 16 items (12 runs), with the axil_phase runs | signoff bench, commit 176e805 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, F06 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, RTL of commit 176e805 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, RTL of commit 176e805 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | bench workload run, commit 176e805 |
| Size | about 57,000 cells at LANES = 2 (specification, section 8.1) | 57,111 synthesized, 60,990 placed and routed (diodes and taps apart) | signoff size, F06 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F06 |
| Utilization of the L | 45% | 45.5% routed (516,057 um2 with 12,484 um2 of antenna diodes) | floorplan check, F06, open |
| Global route | no overflow | none after the first route | F06 |
| Detailed route | no violation | 0 after 19 iterations, and after the antenna round | signoff routing, F06 |
| Antennas | none | none | signoff antenna, F06 |
| Setup, all modes and corners | 0 or better | -0.411 ns at ss in func, 9 endpoints | signoff slack, F06, open |
| Hold, all modes and corners | 0 or better | +0.017 ns, met in both modes at ss, tt and ff | signoff slack, F06 |
| Slew and capacitance | Liberty and SDC | 211 slew and 15 capacitance misses at ss | signoff electrical, F06, open |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.582 ns at most) | signoff clocks, F06 |
| Clock-pin slew at tt | 150 ps | 135 ps at most (F05: 414 ps on 140 pins) | signoff clocks, F06 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.09 to 4.10 ns, 0.646 ns | clock report, F06 routed, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.63 to 3.22 ns, 0.303 ns | clock report, F06 routed, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.18 to 1.76 ns | clock report, F06 routed, open |
| Clock-path slew at ss | 0.220 ns | 0.743 ns, 236 pins over | clock report, F06 routed, open |
| Gated flops | 85% or more | 90.6% (6,050 of 6,679) | gated-flops check, F06 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns; no cell between synchronizer stages | scan-shift and floorplan checks, F06 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F06 |
| Power at the workload | -- | 81.05 mW at tt | signoff power, F06 |
| Static IR drop per rail | 2% | 0.041% (0.73 mV) | signoff ir, F06 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, F06 |
| DRC | clean | no marker (density not checked) | signoff drc, F06 |
| Lanes region local density | 65% or less | 18 of 52 bins over, maximum 73% | placement of F04, taken over by F06, open |

F06 comes from commit 10dfaea, with F04's synthesis, floorplan and
placement databases taken over (record F05, section 1), the tree stage and
every later one run in build/flow on 12 threads, and the final stage run
from the route stage's database. The clock figures use the final stage's
SPEF at both corners. Timing figures rest on the SRAMs' typical-only
Liberty and are estimates, as are power and IR drop, which use the
specification's 5 mW per SRAM. The bench, coverage and mutant figures of
commit 176e805 and later come from runs of the sign-off command's bench,
coverage and mutant groups alone on that RTL. The open items stand in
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
(every stage to GDS; `ECO=1` adds the timing ECO on the routed database,
which on F05's layout traded the tone link's setup for its repairs),
`make handoff` (GDS, LEF, netlist, SPEF, SDC and a Liberty view per mode
and corner from the final database) and
`make signoff` (every stage from a clean checkout, the sign-off command, the
own checks on the final layout and the hand-off views).
