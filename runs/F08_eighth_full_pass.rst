.. ===========================================================================
.. F08_eighth_full_pass.rst    eighth full pass: xfer3 read registers, trees
.. ===========================================================================

==========================================
F08 Eighth Full Pass
==========================================

Run F08 takes the RTL and synthesis of run F07 (the same netlist, copied
from F07's results) and places it again with the read data registers of
xfer3 beside the macro's read face (the scripts of commit 7c1c458 with the
setting that commit 8167218 then put into the flow settings), the fix at
the cause of the setup miss that F07 and the ECO stage of E03a left (-0.367
and -0.432 ns on the xfer3 half-cycle reads). It ran in build/f08 on 8
threads for placement and the tree stage and 12 for global and detailed
route. Against F07 it also carries three changes to the clock trees and a
smaller antenna margin at global route, each from a finding of F07 or of
this run's own tree stage.

1. Placement
============

The global placement hook moved 89 cells beside xfer3's north face: the
32 read registers of port 1 and the buffers between each dout pin and its
register (reports/read_registers.txt). Placement took 13 minutes. With
ideal clocks and placement parasitics the xfer3 read paths have +4.19 ns
(F07's placement: -6.83 ns on u_xfer3.rdata1[29]), and the worst path of
the placement is u_target.rdata1[10] at -1.71 ns, a long net from a
nand2_1 to the register's enable gate that F07 had as well (-1.74 ns) and
that the repair after the trees mends.

::

    u_xfer3.rdata1[16]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)   11.157    6.969    4.187 (MET)
    u_target.rdata1[10]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_4)   11.037   12.750   -1.713 (VIOLATED)

2. Tree stage
=============

Three changes went into the tree stage before it ran, each judged with
the tree study of the C05 series (the trunk script and padding on the
placed database, about 6 minutes on 4 threads), and one into global route:

* The ddc_clk south line. F07's latest ddc_clk leaves were the NCO's 62
  ungated registers, which placement puts near the street's south end. Their
  tap hung on the band line's east end, and their leaves came at 2.55 ns
  at the tree stage, so every other ddc_clk leaf was padded to them. On
  E03a's routed layout the tap's clkbuf_16 drove 235 fF of route at
  0.37 ns of slew, and the NCO's registers were the latest ddc_clk sinks
  at 3.83 ns.
  A line from its own buffer on the ddc_clk port along the south edge
  channel now reaches them at 0.97 ns, and their leaves stand at 2.16 to
  2.18 ns behind two pads.
* The notch as an obstacle for clock routes. On F08's placement a gate copy
  on the east line reached its spot by a route north into the notch, and
  legalization pulled that route's first repeater 300 um back into the
  core, so that the copy's driver drove 654 um of wire (6 pins over
  0.22 ns). With the notch treated as a macro, no pin is over.
* The copy margin of 0.06 ns below the window's end, which the pads now
  keep too (F07's routed copies came 0.03 ns after the tree stage's, up to
  1.632 ns): gate copies at 1.338 to 1.551 ns in the study.
* The antenna ratio margin at global route of 10% (30% before), since 3,727
  of F07's diodes on 638 nets were not needed on the routed wires (run
  E03b).

The first tree stage (F08a) then showed the cost of the read registers'
new place. They are gated by the Gram gate, and beside xfer3's north face
they lie about 2.9 mm of channel from the core_clk pin. Their three small
copies (2, 9 and 20 flops) found the band's trunk pieces full (five copies
each) and hung on the stem at the notch's south edge, 1 mm farther round,
and xfer3's clk1 pin joined one of them 290 um west of itself:

::

    clock_trunks: latest leaf leaf_241 clock_gram_15_0_2_leaf/A       input 3.668 ns, below 0.235 ns
    clock_trunks: padding pass 0, 500 taps changed

F08a was stopped in its leaf balance. Three further changes followed:

* A copy may hang on a full piece where every free piece costs more than
  500 um of route more (CAL_PIECE_SAVING). The read registers' copies
  came onto the band, their leaves at 3.38 ns.
* Groups that fit one copy together are merged, so that the cuts leave no
  small copies at a region's edges. The read registers share one copy, and
  the gates have 44 copies in all where they had 64 (gates 1.363 to
  1.524 ns).
* A memory clock pin nearer the trunk than its copy's spot keeps a copy of
  its own. xfer3's clk1 leaf came from 3.66 to 2.78 ns.

A second tree stage (F08b, with the first of these and a leaf balance
0.2 ns short of the latest leaf) balanced core_clk to 3.904 ns and was set
aside for the third. The third (F08c), with all of them, is the run's tree:

::

    clock_trunks: latest leaf leaf_171 clock_gram_0_2_2_leaf/A        input 3.573 ns, below 0.267 ns
    clock_trunks: latest leaf leaf_234 clock_gram_6_0_2_leaf/A        input 3.421 ns, below 0.291 ns
    clock_trunks: core_clk leaves balanced to 3.840 ns
    clock_trunks: ddc_clk leaves balanced to 2.976 ns

The ddc_clk tree is balanced to 2.976 ns, 0.14 ns earlier than F07's
(3.116 ns). The core_clk tree is balanced to 3.840 ns, 0.60 ns later than
F07's (3.238 ns). Its latest leaves are now those of the Gram gate's
copy for the west end of the band, which stands on the south-west line at
the core's south-west corner, because the band line reaches the west end
after the window (1.59 ns at its last piece's driver), and those of the
read registers' copy. The balance put 1,614 pads in the tree (12,117 um2;
F07: 1,070 and 8,033 um2). The stage took 21 minutes; its repair left
-1.117 ns on 32 endpoints (u_target.rdata1) and put in 270 hold buffers.

The ddc_clk south line does what it was meant to. The core_clk tree shows
that gated sinks in the north-west corner of the west leg cannot meet the
insertion limit from trunk points inside the gate window: the corner lies
about 2.9 mm of channel from the core_clk pin, and a copy no later than
1.54 ns leaves about 1.4 mm of route behind the gate.

3. Global route
===============

Global route took 23 minutes. Repair before it resized 1,027 cells and put
in 162 buffers for 1,091 slew and 17 capacitance misses; repair at the
global route estimate took setup from -3.458 ns on 301 endpoints to
-0.102 ns on 4 (u_solver.stage_issue[11]) and put in 105 hold buffers.
21 edges overflowed after 30 extra iterations (F07: 32), which the
detailed router clears. The antenna repair with its 10% margin put in
2,926 diodes in five rounds (F07: 4,654) and left 1 net.

::

    Total           834714        379615           45.48%             4 /  1 / 21
    [INFO GRT-0015] Inserted 1904 diodes.
    [INFO ANT-0002] Found 1 net violations.

4. Detailed route and the ECO stage
===================================

The detailed route reached no violation after 17 iterations, and two
antenna rounds (111 and 3 diodes) routed clean again, in 1 hour 32 minutes
on 12 threads:

::

    36670 17396 15351 3946 1071 241 150 128 75 48 46 34 16 2 2 2 0
    2974 748 520 33 4 2 2 0
    110 24 19 0

The ECO stage (the default of commit a2ffc99) read the parasitics of its
own extraction. Before repair, setup at ss was -0.250 ns (TNS -0.942 ns)
with 19 slew and 1 capacitance misses, and hold at ff +0.053 ns. It split
2 detoured nets, resized or put in 18 cells and routed 56 nets again in
two sessions: the first stopped on a pin without access point (DRT-1231 at
u_solver.item[3]$_DFF_PN0_/RESET_B, a cell that the stage did not touch),
and the second took the wires of 47 nets round it off first and routed.
One antenna round put in 12 diodes. On its own extraction after the route,
setup came back to -0.214 ns (TNS -0.322 ns), with no slew or capacitance
miss. The final layout holds 61,520 cells (taps and diodes left out) and
3,036 diodes (F07: 4,748), and 528,180 um2 of standard cells with taps,
45.4% of the L, as F07: the 1,712 diodes fewer (4,280 um2) went into the
544 pads more of the leaf balance (4,084 um2) and 127 more hold buffers.

5. Sign-off
===========

The sign-off command ran once on the final layout with ``--record`` on 8
cores, from the checkout of commit 797c52e. The tree stage of F08c and
every stage after it ran with the flow of commit 218a346, which 797c52e
leaves as it is. The lines of the group that misses:

::

    OPEN  slack        42 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.21371 ns (at least 0), u_solver.term[1]$_DFFE_PN0P_/Q to
            u_solver.stage_issue[11]$_DFF_PN0_/D; 5 of 13786 endpoints miss, by 0.3218 ns in all
            fail hold/func/ff_n40C_1v95: -0.030266 ns (at least 0), u_regs.tgt_data[7]$_DFFE_PP_/Q to
            u_target_load.tp0_wdata[7]$_DFFE_PP_/D; 4 of 13765 endpoints miss, by 0.06841 ns in all
            fail hold/shift/ff_n40C_1v95: -0.031277 ns (at least 0), the same path; 4 of 13688 endpoints

The xfer3 read paths no longer appear: the fix at placement holds to the
end. The setup miss is a solver path whose launch register is clocked at
6.10 ns and whose capture register at 4.02 ns. Three clock nets of the
solver gate's copy in the south edge channel below the solver store carry
about 0.5 pF each on the routed layout (net_clock_solver_1_driver 0.528 pF,
net_clock_solver_1_3 0.493 pF, net_clock_core_southeast 0.506 pF; E03a had
0.022 and 0.085 pF on the two of them that it had), at up to 0.84 ns of
slew. Their global route guides already run round the solver store (a
bounding box up to y = 676 um for drivers and loads within y = 95 um),
and four of the five gcells that overflow after global route lie in that
channel (x = 1,718 to 1,739 um, y = 7 to 62 um). The tree stage put the
copy, its four pads, its driver and its level buffers into the 55 um
channel, since the planned spots of sinks on both sides of the store lie
inside the macro and a point inside a macro is moved to its nearest side.

The hold miss is the trap of several corners in one session. With only
the fast corner loaded, as sign-off times it, the path misses by 0.030 ns:

::

    -0.030   slack (VIOLATED)     (fast corner alone, the ECO stage's fast SPEF)

while the ECO stage, which loads both corners in one session, read
+0.053 ns at ff for the whole layout and repaired nothing. The register
bus clock is divided from core_clk, and with both corners loaded its
latency up to the divider at the fast corner is the slow one, so a path
launched by axil_clk reads later, and its hold better, than it is.

The verdict is SIGNOFF OPEN: 28 groups pass, and slack misses under its
pending row. Electrical (no slew or capacitance miss), routing, antennas,
clocks (register clock pins at 117.6 ps at tt, port register skew at most
0.237 ns in func), crossings, structure, equivalence, bench, gate-level
simulation, mutants (93.3% and 70.0%), coverage (99.5% and 99.3%), power
(83.32 mW at tt), IR drop (0.041%), DRC (no marker) and LVS pass. The run
wrote runs/signoff.csv. No release run was made, since slack stays open.

6. Own checks and hand-off
==========================

The stage checks of the final database pass in the flow, func and shift
SDCs. The floorplan and scan check passes but for utilization, 45.4%,
which stands open on the pending list. Gated flops (90.4%), the four-state
reset simulation on the RTL and the final netlist and the scan shift
through all 8 chains pass, and every own check fails on its bad input
(make checks-bad, the new axil_clk phase check among them). In the run's
``make checks`` the clock report failed first, so the axil_clk phase check
ran on its own (it reads the RTL only, and passes). The clock report on
the hand-off SPEF of each corner, at ss in func:

::

    core_clk+axil_clk   4406    6.106    3.026    2.629
      table               86    3.737    3.105    0.291
      gram              2625    3.891    3.026    0.520
      solver            1065    6.106    3.230    2.415
      coef               170    3.801    3.312    0.134
      none               293    4.146    3.259    0.517
      axil               167    3.894    3.295    0.237
    ddc_clk             2299    3.200    2.450    0.469
      lanes             2116    3.020    2.450    0.297
      none               183    3.200    2.498    0.419
    gate table             6    1.576    1.150    0.425  core_clk
    gate gram             17    1.577    1.241    0.336  core_clk
    gate solver           11    2.316    1.271    1.045  core_clk
    gate coef              2    1.515    1.369    0.146  core_clk
    gate lanes             8    1.443    1.253    0.191  ddc_clk
    clock slew         11943    0.942     0.22           clock_solver_1_3/A

37 clock-tree pins are over the 0.220 ns limit at ss, 13 at tt and 11 at
ff, nearly all on the detoured nets of the solver copy and their loads.
The earliest gate is the table copy on the south line (u_cell_4), at
1.271 ns late and 1.150 ns early on the routed layout, where the tree
stage read 1.371 ns late: its route came out 0.10 ns faster than the
placement estimate.
``make handoff`` wrote every view in 10 minutes, and the comparison of
the views agrees with the block within 0.05 ns on 144 rows and cannot
compare the 24 register bus rows of the func views, as in F07.

The table compares F08 with F07 and E03a on the routed layouts.

==================================  ======================  ======================
Figure                              F07 and E03a            F08
==================================  ======================  ======================
Setup at ss, ns                     -0.367 and -0.432       -0.214
Hold, worst of both modes, ns       +0.072                  -0.031 (ff)
core_clk insertion, ns              2.72 to 3.58            3.03 to 6.11
core_clk skew, ns                   0.541                   2.629
ddc_clk insertion, ns               2.76 to 3.83            2.45 to 3.20
ddc_clk skew, ns                    0.748                   0.469
Gate clock arrival, ns              1.250 to 1.632          1.150 to 2.316
Clock-path slew at ss, worst, ns    0.379 (42 over)         0.942 (37 over)
Antenna diodes                      4,748 and 4,747         3,036
Utilization                         45.4%                   45.4%
Detailed route                      1 h 27 min              1 h 32 min
==================================  ======================  ======================

7. Open
=======

Three findings decide the next run. The clock cells of the solver copy
stood in the 55 um channel below the solver store and their nets were
routed round the store; a planned spot or level buffer inside a macro must
go to the side where its sinks lie, and a channel as narrow as that one
must not take a copy with its pads, its driver and its levels. The core_clk
tree is balanced to its latest leaf, and the latest leaves are copies whose
trunk point was chosen by route length alone (the band's west end from the
south-west corner, the xfer3 read registers from the band); the choice
must count the arrival that the route gives, or those regions need a trunk
that reaches them inside the window. The ECO stage's hold repair must time
the fast corner in a session of its own, because the divided register bus
clock reads 0.08 ns late there when both corners are loaded. The ddc_clk
south line closed ddc_clk skew (0.469 ns) and brought its insertion to
3.20 ns, 0.20 ns over, on the ungated sinks behind it.
