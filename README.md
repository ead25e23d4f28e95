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

The picture shows the routed layout of run F12 at the outline computed
for 45% utilization, as the flow's final report draws it, reduced with
ImageMagick: the two memory rows of the west leg, the south row of two
transfer tables and the solver store, and the logic band between them and
into the east leg.

## Status

Release 1.2. The sign-off command gives SIGNOFF PASS (29 groups) on the layout of run
F12 (record F12), made by `make finish` from an empty build folder with
the RTL of commit 324b0da and the ECO stage of commit 11a1534, and judged
from the working tree that became commit 11a1534 with `--record`, and in the release run
(`--release`, 30 groups, nothing refused) from the checkout of 2e64370.
The flow's defaults are F12's: with them the floorplan, placement and
tree stages build the same databases as the flow of commit d8f8c70
(trials V1 and V2, record F18), from which run F13 rebuilt F12's final
database bit for bit. Since F13 the ECO stage reads its SDC differently
(below), to the same constraints, and F12 has not been rebuilt with it. The settings of later
attempts stay in the flow, off by default: a lanes density cap after
legalization, lanes gate copies of 150 flops, first trunk pieces of
250 um, nets of several loads split to 0.15 ns, pad trims, trunk
repeaters 500 um apart and a 100 um detour limit for the ECO stage's
clock pass (specification, sections 8.3 and 8.4, and flow/config.mk).
Run F18, `make signoff` of commit c4fa804 with the first five on, has 8
clock pins over 0.220 ns at ss (0.2249 ns at most) after the ECO stage's
main pass, all on a trunk piece that a clkinv_16 drives, which the ECO
stage cannot make larger (record F18). The ECO stage stopped there, as in
run F15, with ORD-2018: its sessions loaded a written SDC and read the
flow SDC over it, which deleted the ddc_clk reference-pin input delays of
test_mode and scan_en while OpenSTA kept them in its index of reference
pins. Every ECO session now loads a placeholder and reads one SDC (record
F19, section 1); run F20, `make finish` of the defaults with that mend,
matched F12's figures through the ECO stage, every session of which ran
through, those where runs F15 and F18 stopped among them (record F19,
section 4). Run F19, `make signoff` of all the later settings, has
no lanes bin over 65% and, on the tree database with placement
parasitics, core_clk at 3.016 to 3.652 ns, ddc_clk at 2.345 to 2.917 ns,
gate copies at 1.233 to 1.535 ns and clock pins at 0.190 ns at most; its global route detoured three clock nets,
whose pins read up to 0.235 ns on its estimate, and its detailed route
was stopped before its end (record F19). F12 stays the delivered layout. The block is not
signed off at every target. The core_clk and ddc_clk insertion delays, one
table write gate copy's clock arrival, the lanes region's density, the
planned size and the comparison of the func timing views on the register
bus stand open in signoff/pending with their figures. The clock-tree pins
over the clock-path slew limit are known issues, named
cal_engine:electrical:slew/MODE/CORNER (release notes, section 4): 4 pins
at ss on F12 (0.232 ns at most), none at tt or ff. The hand-off LEF has no sign-off check (a 'tool:' row). Both
trees meet their skew limits. Release 1.1 (commit 2ec41f9) was the layout
of run E09, whose core_clk tree was 3.05 to 5.34 ns with 1.868 ns of skew.
The release notes give the changes and the known limitations.

F12 carries the register bus and core handover of commit 324b0da. Each
side reads the other's handshake registers, which its own reset clears at
any instant, through one sample flop, so that a command or a target word
is taken whole or dropped whatever the instant of an axil_rst_n or
core_rst_n assertion (specification, section 7.3). The own check
check_handover.py holds every netlist to that rule. The divider is
written with blocking assignments, so that in RTL simulation every
axil_clk flop samples the core's value from before a shared edge, as in
the chip. A zero-delay simulation of a netlist still raises axil_clk after
the core_clk flops, because the divider is a flop cell there. A command
write is then answered at the seventh bus clock edge instead of the ninth,
which the testbench accepts as the netlist figure (verification document,
section 3).

On F12 setup and hold are met in both modes at every corner (setup
+0.172 ns at ss in func, hold +0.036 ns at ff). Electrical, routing,
antennas, DRC, LVS, clocks (register clock pins at 121 ps at tt, port
register skew 0.196 ns at most in func), crossings, equivalence,
gate-level simulation on the synthesized and final netlists, mutants,
coverage, power (81.13 mW at tt) and IR drop (0.041%) pass. The own checks
pass on F12's final layout and fail on their bad inputs, except the clock
report: core_clk 3.010 to 3.857 ns with 0.504 ns of skew (limits 3.5 and
0.6), ddc_clk 2.480 to 3.091 ns with 0.333 ns (3.0 and 0.5), gate copies
1.143 to 1.563 ns (1.2 to 1.6), and 4 clock pins at 0.230 to 0.232 ns
against 0.220 ns at ss. The tree stage balances every core_clk leaf to
the latest one, 3.721 ns on its estimate, so no region ends under
3.645 ns. `make handoff` writes every view; the timing views agree with
the block within 0.007 ns on 144 port paths but carry no register bus arcs
in the func mode, so the comparison fails.

The RTL, the bench with coverage and mutants, the constraints and the flow
through placement run in CI from a clean checkout. `make signoff` runs
every stage from synthesis to GDS, the ECO stage, the sign-off command,
the hand-off views and the own checks on the final layout. Run F13 ran it
from a clean checkout of commit d8f8c70 and rebuilt F12's final database
bit for bit in 2 h 28 min (SIGNOFF PASS, exit 2 on the clock report and
the views' comparison).

Run F14 built a new layout with the lanes band at 90% of its sites for
global placement, lanes gate copies of 150 flops and a pad trim that
lifts gate copies left early of their target (records P08, S06 and F14).
It brought the lanes region to 4 of 128 bins over 65% at placement
(72.9% at most), ddc_clk to 2.249 to 2.812 ns and the table write copies
into the window at their early end, but its core_clk tree reached
4.118 ns with 0.673 ns of skew, 14 clock pins passed the slew limit, and
seven gate copies came up to 0.011 ns past 1.6 ns, so F12 stays the
delivered layout and those settings are off by default. On F12's own
placement the smaller lanes copies and the trim keep the core_clk
estimate at 3.721 ns and balance ddc_clk to 2.715 ns (study S06); that
layout was taken to global route (no overflow) and no further.

The next work is the clock trees. Run F19 is to be run again to its end:
its detailed route, the ECO stage, whose clock pass routes the three
detoured clock nets again on direct guides, and sign-off, set against F12
on the figures of record F19, section 3. The tree stage pads every core_clk leaf
to the latest one. Only 10 of its 390 leaves have inputs later than
2.97 ns: the four of u_xfer3's read registers at the north edge of the
west leg (3.433 ns), reached from a Gram gate copy at the notch corner
over about 1.1 mm west and 0.8 mm north, and six of the Gram copy at the
band's west end (3.25 to 3.29 ns), whose second middle buffer the split
pass gave one more level than its sibling (2.969 ns). Study A04 turned
xfer3 MX and brought its read leaves 0.31 ns earlier. F14's settings
then follow, once the solver and Gram copies at the notch corner reach
their leaves in time on the placement that the lanes band gives, with the
band trunk's copies kept under the window's late end and the ddc_clk west
trunk piece within the slew limit. The register bus arcs of the func
views and, for the netlist simulation, bus-facing core copies that change
only off the shared edges follow.

The table gives every target against the latest measured figure, with the
run it comes from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 groups | signoff, F12 |
| Release run | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 groups, nothing refused | signoff --release, F12 |
| Bench runs on RTL | all pass | 16 of 16 items (12 runs) | signoff bench, F12 |
| Bench on the synthesized and final netlists | all pass | 24 of 24 items | signoff gatesim, F12 |
| Coverage of lines and branches | 90% | 99.5% and 99.3% | signoff coverage, F12 |
| Mutants, all modules and control | 85% and 70% | 93.3% and 70.0%, 8 survivors | signoff mutants, F12 |
| Gram and solve per channel (fit_cycles) | 4,400 cycles | 3,075, checked exactly by the bench | signoff goals, F12 |
| Size | about 36,000 cells at four lanes (requirements' estimate) | 57,202 synthesized at LANES = 2, missed | signoff size, F12, open |
| Cell ceiling | 72,000 cells | 57,202 | signoff size, F12 |
| Die area goal | 3,680,000 um2 | 3,671,870 um2 | signoff goals, F12 |
| Equivalence, RTL match, structure, crossings | pass | pass | signoff, F12 |
| Handover registers | each reaches the other clock through one sample flop | pass on the synthesized, placed and final netlists | check_handover.py, F12 |
| Utilization of the L | 45% | 44.6% routed (518,983 um2 with 2,485 antenna diodes) | floorplan check, F12 |
| Global route | no overflow | none after 13 extra iterations | F12 |
| Detailed route | no violation | 0 | signoff routing, F12 |
| Antennas | none | none | signoff antenna, F12 |
| Setup, all modes and corners | 0 or better | +0.172 ns at ss in func (tone_ready to u_sequencer.state[2]) | signoff slack, F12 |
| Hold, all modes and corners | 0 or better | +0.036 ns at ff (u_regs.tgt_addr[4] to u_target_load.tp0_addr[4]) | signoff slack, F12 |
| Slew and capacitance | Liberty and SDC | none | signoff electrical, F12 |
| Port register skew | within 300 ps or 2% of the period of the mean (500 ps or 3% with macros) | passes (0.196 ns at most in func) | signoff clocks, F12 |
| Clock-pin slew at tt | 150 ps | 121 ps at most | signoff clocks, F12 |
| Insertion delay and skew, core_clk | 3.5 and 0.6 ns | 3.010 to 3.857 ns, 0.504 ns (E09: 3.05 to 5.34 ns, 1.868 ns) | clock report, F12, open |
| Insertion delay and skew, ddc_clk | 3.0 and 0.5 ns | 2.480 to 3.091 ns, 0.333 ns | clock report, F12, open |
| Gate clock arrival | 1.2 to 1.6 ns | 1.143 to 1.563 ns | clock report, F12, open |
| Clock-path slew at ss | 0.220 ns | 0.232 ns, 4 pins over (none at tt or ff; E09: 26 at ss) | clock report, F12, known issue |
| Clock-path slew, later settings (off by default) | 0.220 ns at every corner | F18: 8 pins over at ss in func (0.2249 ns) after the ECO stage's main pass, all on a clkinv_16 trunk piece; F19 (trunk repeaters 500 um apart): 0.190 ns at most on the placement estimate, 7 pins over at ss on the global route's (0.243 ns: a clkbuf_1 pad chain and two detoured nets), not routed; tt, ff and shift not read | F18 and F19, not delivered |
| Gated flops | 85% or more | 90.3% | gated-flops check, F12 |
| Scan chains | 8, none across a domain, no synchronizer split | 8 chains shift their patterns | scan-shift and floorplan checks, F12 |
| Control outputs after reset, four-state | none unknown | none unknown, RTL and final netlist | reset simulation, F12 |
| axil_clk phases at resets, realignments and test_mode changes | none under 12 ns (6 ns at a test_mode change) | none, 6 runs (RTL, zero delay) | axil-phase check, F12 |
| Power at the workload | -- | 81.13 mW at tt | signoff power, F12 |
| Static IR drop per rail | 2% (block's share 0.5%) | 0.041% (0.73 mV) | signoff ir, F12 |
| LVS | clean | clean (SRAMs as the kit's black boxes) | signoff lvs, F12 |
| DRC | clean | no marker | signoff drc, F12 |
| Hand-off LEF | sign-off's lef check | no sign-off check for a block without a level above (sign-off 1.6d); own LEF check passes | check_lef.py, F12, open (tool) |
| Timing views against the block | within 0.050 ns | 0.007 ns on 144 port paths; 24 register bus paths of func not in the views | compare_abstract.py, F12, open |
| Lanes region local density | 65% or less | 20 of 129 bins over, maximum 78.8% (density cap, off by default: 0 of 129, 64.3%, F18 and F19) | placement of F12, open |
| `make signoff` from a clean checkout | SIGNOFF PASS and every own check | F12's final database rebuilt bit for bit by commit d8f8c70, SIGNOFF PASS, exit 2 on the clock report and the views' comparison; the head's defaults build d8f8c70's placed and tree databases; the ECO stage's SDC reading has changed since and was not run on F12 | F13, V1 and V2 |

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
checks and the handover check on the placed netlist, every own check on
its bad input, and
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
