.. ===========================================================================
.. E08_eco_passes_on_f08.rst    ECO stage passes on run F08's routed database
.. ===========================================================================

=============================================
E08 ECO Stage Passes on F08's Routed Database
=============================================

Run F08 missed setup by 0.214 ns on solver paths whose launch registers
were clocked at 6.1 ns behind clock nets that the global route had taken
round the solver store, and hold by 0.031 ns at ff on a register bus to
target-table path (record F08). Run E08 ran the ECO stage on F08's route
database (5_route.odb of build/f08) in build/e08 on 8 threads: first the
stage of commit 378f689 with a detour check of the clock nets added (E08a),
then the three passes of commit b60855a (E08b). The layout of E08b is the
best routed layout of the project.

1. Diagnosis
============

1.1 Detoured clock nets
-----------------------

The probe read the routed length of every clock net of F08's route
database and the bounding box of its global route guides. Seven nets ran
far beyond their pins; the next largest excess of the guides' box over the
pins' box is 161 um:

==============================  =========  ===========  ============  =============
Net                             Pins' box  Guides' box  F08 wire, um  E08b wire, um
                                um         um
==============================  =========  ===========  ============  =============
net_clock_solver_1_driver       208        1,297        2,456         328
net_clock_solver_1_3            182        1,194        2,213         255
net_clock_core_southeast        367        1,290        2,291         419
net_clock_solver_3_spot_1       480        1,049        1,592         897
net_clock_solver_5_spot_1       454        980          1,550         991
net_clock_ddc_3_route_1         484        904          1,301         821
net_clock_core_1_2              266        559          848           322
==============================  =========  ===========  ============  =============

(Boxes are half perimeters.) The first three belong to the solver gate
copy in the south edge channel under the solver store and to the
core_clk south line's last piece. That channel is 54 um high and carries
74 of the store's pins on its south face (din0, dout0, wmask0, one addr0,
clk0 and four addr1 pins, x = 1,690 to 2,076 um): the 32 din0 and 32 dout0
nets all enter it from the west, and global route overflowed its
horizontal edges at x = 1,718 to 1,739 um over the whole height of the
channel (capacity 14 to 16 a gcell). The router then took the clock nets
that cross that cut round the store.

1.2 Hold buffers against the late clock
---------------------------------------

On the global route's parasitics the solver registers behind those nets
were clocked about 2.5 ns late, and the global route stage's hold repair
put 105 delay cells in (RSZ-0032), among them the two named below, which
F08's tree stage database does not have. E08a took the seven nets' wires off and repaired in the
same session. Its timer kept the detoured parasitics: a probe session on
the route database with the slow SPEF read u_solver.slot[2]'s clock pin at
6.080 ns, at 5.736 ns with the wires taken off and a pin reconnected, and
the routed result then put it at 3.345 ns. The repair read +0.102 ns of
setup at its estimate, and after the routes the path from
u_solver.item[0] to u_solver.slot[2] missed by 0.953 ns through two of the
global route stage's delay cells (hold10284, 1.42 ns, and hold10288,
1.23 ns).

1.3 The register bus hold miss
------------------------------

The flow SDC sets the holds between core_clk and axil_clk false, because
with both corners in one session the divided clock's source latency mixes
the corners (run F03). The stage's repair on that SDC therefore never
timed the register bus crossings, and its own figure (+0.053 ns at ff) was
that of other paths; record F08 put the difference down to the corner mix
alone, which is corrected here. With the fast corner alone and the
functional SDC, u_regs.tgt_data[7] to u_target_load.tp0_wdata[7] reads
-0.030 ns on F08's layout, as sign-off read (-0.031 ns).

The functional SDC takes its port budgets from the registers' mean clock
arrival when it is read. A hold pass that read it before the parasitics
and before the trees were marked built counted the inputs from the ideal
edge, read -1.095 ns at tap_ready into u_coef_out.stall_seen, and went to
repair 389 cells; it was stopped before its route.

2. Fix
======

The ECO stage (flow/scripts/eco_stage.sh, flow/scripts/eco_timing.tcl,
commit b60855a) runs three passes, each with its route sessions:

* Clock pass: every clock net whose guides' box exceeds its pins' box by
  more than CAL_ECO_CLOCK_DETOUR (250 um) loses its wires, and the plain
  global route of the nets without wires, which counts no demand of the
  routed nets, gives it direct guides. Nothing is repaired.
* Main pass: on the clock pass's routed and extracted result, with both
  corners, slew, capacitance, setup and detoured signal nets, as before.
* Hold pass: the fast corner alone, the functional SDC read after the
  parasitics with the trees marked built, and repair_timing -hold at a
  margin of 0.03 ns.

A pin without access point that a route session names (DRT-1231) stays
listed for the later passes, so that their route sessions clear the wires
around it at once: every route session of E08 met the same reset pin of
u_solver.item[3] otherwise.

3. Runs
=======

==================================  ======================  ======================  ========================
Pass (E08b)                         Before                  After its route         Route sessions
==================================  ======================  ======================  ========================
Clock: 7 nets, 5,602 um of guides   setup -0.250 ns         setup -0.990 ns, TNS    2 (DRT-1231, 54 nets
                                    (F08 route stage)       -2.290 ns, 19 slew      cleared), 1 antenna
                                                            and 1 capacitance       round
                                                            misses
Main: 2 detoured signal nets (16    as above                setup +0.035 ns, no     1, 1 antenna round
diodes off), 14 new or resized                              slew or capacitance
cells, 42 nets                                              miss
Hold (fast, func SDC)               hold +0.045 ns          nothing repaired        1
==================================  ======================  ======================  ========================

The main pass's repair removed one of the delay cells on the slot[2] path,
sized nine cells up and added one buffer (repair at its estimate +0.080
ns). After the clock pass the register bus path reads +0.045 ns at ff in
func, above the hold margin, so the hold pass changed nothing. The clock
and main passes with their route sessions took 58 minutes (the clock
pass's first route session stopped on DRT-1231 after 16 minutes), and the
hold pass with its route session 3 minutes.

E08a (the stage of commit 378f689 with the clock nets' wires taken off in
the main session) routed to setup -0.953 ns (TNS -1.890 ns) and is
superseded.

3.1 Sign-off
------------

E08b's final stage and GDS ran in build/e08, and the sign-off command ran
on that layout with ``--record -D final=...`` from the checkout of commit
b60855a on 8 cores (34 minutes). Every group passed but slack:

::

    FAIL  slack        45 of 46 items passed, 199 s
            fail pending/*: nothing fails under the pending row cal_engine:slack: remove the row
    SIGNOFF FAIL cal_engine (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Slack failed only because its pending row had nothing left under it:
setup and hold pass in both modes at every corner. The row is removed, and
the command ran again on the same layout from the same checkout, side by
side on 4 cores each (72 and 70 minutes, beside run F09's ECO stage):

::

    SIGNOFF PASS cal_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                                                              (--record, runs/signoff.csv written)
    SIGNOFF PASS cal_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
                                                              (--release)

The release run, in which nothing may be open, refused nothing; the record
group passed there against the runs/signoff.csv that the first run wrote.

==================================  ======================  ======================
Figure (sign-off)                   F08                     E08b
==================================  ======================  ======================
Setup at ss, ns                     -0.214 on 5             +0.035 (func)
Hold, ns                            -0.031 (ff, both        +0.044 (ff, shift),
                                    modes)                  +0.045 (ff, func)
Slew and capacitance misses         0 and 0                 0 and 0
Port register skew, func, ns        0.237                   0.393
Clock-pin slew at tt, ps            118                     118
Power at tt, mW                     83.32                   83.04
Antenna diodes                      3,036                   3,037
Cell area with taps (floorplan      528,180 um2, 45.4%      528,154 um2, 45.4%
check), utilization
Wire, um                            2,687,489               2,679,245
==================================  ======================  ======================

The worst setup path is u_solver.item[9] to u_solver.slot[2], behind the
one delay cell of the global route stage that the main pass kept; the worst
hold is the register bus path of section 1.3 (u_regs.tgt_data[7] to
u_target_load.tp0_wdata[7]), which the clock pass moved from -0.031 to
+0.044 ns: net_clock_core_1_2, one of the seven nets, went from 0.165 to
0.063 pF at ff and brought the capture clock 0.075 ns earlier. The port
register skew rose with the earlier core_clk mean (3.54 against 3.70 ns
at ss) and stays inside its 0.5 ns.

The own checks on E08b's layout (build/checks_e08): the stage checks of
the final database pass in the flow, func and shift SDCs, the floorplan
and scan check passes but for utilization (45.4%), gated flops 90.4%, the
reset simulation and the scan shift pass, the axil_clk phase check passes,
and each check fails on its bad input. The clock report on the hand-off
SPEFs (func, ss):

==================================  ======================  ======================
Clock report, func, ss              F08                     E08b
==================================  ======================  ======================
core_clk and axil_clk sinks         3.03 to 6.11 ns         3.03 to 4.15 ns
core_clk skew                       2.629 ns                0.763 ns
Solver region                       3.23 to 6.11 ns         3.23 to 4.15 ns
ddc_clk sinks, skew                 2.45 to 3.20 ns, 0.469  2.45 to 3.08 ns, 0.351
Gate copies                         1.150 to 2.316 ns       1.150 to 1.578 ns
Clock pins over 0.220 ns (ss, tt,   37, 13, 11              19, 1, 0
ff)
==================================  ======================  ======================

The latest core_clk sinks are the solver registers below the solver
copy u_gate_solver.u_cell_5, whose route to its spot the clock pass
routed again at 991 um for 454 um of pins (0.20 pF), with five leaf pads
after it; the worst clock pin is that route's load clock_solver_5_2/A at
0.389 ns. make handoff wrote every view; 144 rows agree within 0.005 ns,
and the 24 register bus rows of func cannot be compared, as on F08.

4. Not checked
==============

- The hold pass reads the functional mode only. The shift mode's holds
  are those of the route stage's repair on the flow SDC and of sign-off.
- The cause of DRT-1231 at u_solver.item[3]/RESET_B was not found; the
  route went through once the wires of the 52 to 54 nets round it were
  taken off, as record E03 found for another reset pin.
- The throat of the south edge channel under the solver store remains:
  global route still detours clock nets there (study S02 found six on its
  own global route), and the clock pass repairs them after detailed
  routing. The arrangement of the south row, whose solver store puts 74
  pins into a 54 um channel, is where the cause lies.
