.. ===========================================================================
.. F05_fifth_full_pass.rst    fifth pass, derated cell layers at global route
.. ===========================================================================

==========================================
F05 Fifth Full Pass
==========================================

The run takes the flow toward a full detailed route, with the changes that
record F04 asked for: thinner placement at the router's hot spots, both
stages of each synchronizer on one leaf with the net between them kept
from repair, and the register bus inputs' hold timed for shift in the flow
SDC. It also takes the global route layer adjustments of study G05 (met1
0.55, met2 0.25). It ran on 12 threads in build/flow; its flow is that of
commit 71dc60b.

1. Placement
============

The first placement put soft blockages at 50% of the sites over the east
part of each south-row memory's read face (70 um deep, from its dout1[16]
pin east) and round the notch corner (200 um south and 120 um east of it).
The global placer then raised its target from 0.72 to 0.751 (F04: 0.709),
and the 50 um bins came out as below.

=======================  ========  ========  ========  ========
Placement                Bins      > 65%     > 70%     Maximum
=======================  ========  ========  ========  ========
F04                      307       97        14        0.73
F05, first placement     306       138       55        0.85
=======================  ========  ========  ========  ========

The hot spots were placed at 30 to 45%, but the rest of the band rose to
65 to 77%, and the lanes region at the west edge to 85%. Its global route
(with the G05 adjustments) ended with 2,053 overflowing edges after 30
iterations (met2 1,093, met4 497), most in the corridors of the west leg
and along the west edge, at a demand 13% above the G05 trial on F04's
placement and 3,896,602 um of wire (+17%). That route was stopped and
the placement dropped.

The flow's settings now keep F04's boxes (CAL_HOT_SITES = 65,
CAL_READ_FACE_DEPTH = 0, CAL_NOTCH_BOX = 60 80), which give the same soft
blockages as F04: a floorplan of the current scripts in a scratch folder
logged the same seven boxes with the same corners. F04's synthesized
netlist is the same file as this run's, so F04's floorplan and placement
databases were taken over into build/flow, and the run went on from the
tree stage. The placement figures are F04's (record F04, section 1). The
flow SDC's new line (the register bus inputs' hold) changes only a minimum
input delay, which neither synthesis nor placement reads; the tree stage
and everything after it read the new SDC.

2. Clock trees
==============

The tree stage reran with the synchronizer change. Each of the 19
synchronizers has both stages on the first stage's leaf (two second stages
moved), and the net between them is marked do-not-touch from placement to
the end of global route repair. With placement parasitics at ss the clock
report gives F04's figures: core_clk 3.64 to 4.37 ns with 0.332 ns of
skew, ddc_clk 3.06 to 3.64 ns with 0.244 ns, gates 1.26 to 1.54 ns, clock
slew 0.528 ns; every leaf is padded to core_clk 4.202 ns and ddc_clk
3.513 ns, as in F04. Repair after the trees left setup at -0.460 ns
(u_target.rdata1) and inserted 303 hold buffers, more than F04 because of
the earlier hold on the register bus inputs.

A first tree stage on the first placement, with the leaves halved to a
span of 400 um, came out 0.23 ns later (study C03), so the span limit is
off.

3. Global route
===============

==========  ========  ========
Layer       Usage     Overflow
==========  ========  ========
met1        53.9%     0
met2        50.2%     0
met3        46.1%     21
met4        26.8%     57
==========  ========  ========

The first route kept 78 overflowing edges after 30 iterations; after
repair and the antenna rounds one gcell remained over its capacity by one
track, beside the solver store's south-west corner. Against F04, met1's
demand fell from 115,197 to 79,739 and the wire grew from 3,338,627 to
3,467,484 um (+3.9%). Repair at global route started from 252 failing
endpoints at -1.373 ns and ended at -0.010 ns, with 86 hold buffers;
antenna repair with the ratio margin inserted 6,706 diodes and left 24
nets. Every synchronizer's second stage still takes its D input straight
from the first stage's Q on the global route database.

The global router marks every guide of a route that ends with overflow
congested, and the stock route stage then stopped at once ("Global routing
failed"). The flow sends such overflow to the detailed router by design,
so a hook before detailed route now writes the 146,781 marked guides again
unmarked (flow/scripts/pre_detail_route.tcl), and the route stage was
started again from the same global route.

4. Detailed route
=================

The stock detailed route on 12 threads reached no violation after 13
iterations and 61 minutes (F04: 190 left after twelve, in 3 hours 20
minutes).

==========  ============  ==========  ============
Iteration   F05           Minutes     F04
==========  ============  ==========  ============
0           37,739        10.6        55,909
1           19,523        11.2        41,238
2           17,623        9.5         38,363
3           4,924         12.1        12,913
4           1,208         4.4         4,285
5           387           3.0         2,345
6           129           1.9         1,756
7           68            1.7         1,308
8           41            1.7         860
9           40            1.3         784
10          10            0.6         371
11          10            0.1         254
12          0             3.3         190
==========  ============  ==========  ============

The route stage's two antenna rounds found 101 and then 29 nets, inserted
659 and 261 diodes and routed again to no violation each time (6,794 and
3,086 violations after their first iteration, 26 minutes in all), and left
17 nets over an antenna ratio. The route stage ended after 1 hour 33
minutes. Since the placement and trees are F04's, the faster route comes
from the global route's layer adjustments (study G05), which kept met1's
demand 31% below F04's.

5. ECO stage
============

The ECO stage read the routed database and its own extraction: setup
-0.601 ns at the slow corner, hold -0.005 ns at the fast one, 951 slew and
57 capacitance misses. repair_design found 113 slew and 21 capacitance
violations by its own estimate (EST-0027: no estimated parasitics, wire
load models) and inserted 53 buffers, setup repair resized 6 cells to
+0.042 ns and hold repair inserted 76 hold buffers; 183 cells were new or
resized and 413 nets were marked for routing. Its detailed route then
stopped at 20% of its first iteration with DRT-1010 on 42 wires ("Unsupported
non-orthogonal wire", 16 on met1, 6 on met2, 11 on met3, 8 on met4), on
nets such as core_reset_n, tone_data[17] and scan_out[5] that the stage had
not marked. The same stage in a scratch folder, with a search of every
net's wire for a segment that is neither horizontal nor vertical after
repair, legalization and the marking, found none and stopped on the same
42 wires; a second scratch run searched again after the incremental global
route and found none either. Two detailed routes (one iteration, 10
threads) of the route stage's database with one net's wire removed then
separated the cause: without any other step it ran clean, and after the
ECO stage's in-session extraction (extract_parasitics with the kit's RCX
rules) it stopped on 43 such wires. The extraction in the stage's own
session is the trigger, so the stage is to read parasitics written by
another session instead.
The final stage therefore read the route stage's database, as in F04,
and the ECO stage's repair is not in the layout (pending row eco_stage).

6. Final stage
==============

==========================  ==========  ============
Cells                       Count       Area um2
==========================  ==========  ============
Sequential                  6,679       180,081
Combinational, multi-input  41,341      216,882
Inverters                   6,587       25,368
Buffers and repair          3,572       29,736
Hold buffers                389         3,894
Clock buffers, inverters    1,890       30,621
Clock gates                 11          248
Antenna diodes              7,626       19,083
Taps                        14,763      18,471
==========================  ==========  ============

The standard-cell area with taps is 524,384 um2, 46.2% of the L less its
macros, just over the floorplan check's band of 38 to 46% (F04: 45.6%);
without the antenna diodes it would be 44.5%. The cells apart from diodes,
taps and fill number 60,469 (F04: 60,287). The stage checks on the final
database pass for the flow SDC and both mode SDCs. The floorplan and scan
check on the final DEF fails only on the utilization, which is now on the
pending list; the synchronizer check that F04 failed passes, and every
synchronizer's second stage takes its D input straight from the first
stage's Q.

7. Clock trees after routing
============================

The clock report on the final database with the final stage's SPEF at
both corners:

==========================  ================  ================  ==============
Figure, ss_100C_1v60        F05 routed        F04 routed        Limit
==========================  ================  ================  ==============
core_clk insertion, ns      3.64 to 4.75      3.60 to 4.58      3.5
core_clk skew, ns           0.689             0.573             0.6
ddc_clk insertion, ns       3.09 to 3.72      3.08 to 3.73      3.0
ddc_clk skew, ns            0.285             0.310             0.5
Gate clocks, early to late  1.26 to 1.71      1.24 to 1.62      1.2 to 1.6
Clock slew, ns              0.585             0.597             1.0
==========================  ================  ================  ==============

With the same trees as F04 before routing, core_clk came out 0.17 ns
later at its latest sink and its skew now misses (0.689 ns, solver region
0.639 ns, Gram 0.598 ns); the table gate (1.711 ns), a Gram copy
(1.688 ns) and a solver copy (1.677 ns) arrive after their window. The
routed clock nets of F05 were not compared with F04's, so how much of that
comes from the derated met1 and met2 at global route is not known.

8. Sign-off
===========

The sign-off command ran once on the final layout with every check and
--record, on 10 cores (35 minutes), with the own checks and the hand-off
views beside it. Its verdict was SIGNOFF FAIL, with 22 checks passing:
routing, DRC and LVS failed only on their pending rows, written for F04,
under which nothing failed any more ("remove the row"). Those rows are
gone, and the three groups were run again alone (section 8.1).

=============  ========  ==================================================
Check          Verdict   Figure or first miss
=============  ========  ==================================================
lock, design   pass
bench          pass      15 of 15 items, fit_cycles 3,075
coverage       pass      99.3% of lines, 98.8% of branches
mutants        pass      86.7% and 70.0%, the same 10 survivors
gatesim        pass      22 of 22 items
size           pass      57,111 cells synthesized
structure      pass      7 of 7 items
crossings      pass      9 of 9 items
equiv, rtl     pass      6 of 6 items each
placement      pass      4 of 4 items
macros, grid   pass      11 and 7 items
routing        clean     no router violation (F04: 1,224 and 252 shorts)
antenna        open      17 nets (F04: 121), worst net6118 at
                         u_xfer3.u_macro/addr0[8] on met4
power          pass      77.0 mW at tt, of which 48.5 mW in the SRAMs
ir             pass      0.041% (0.73 mV), fed over the met5 pins
corners        pass
parasitics     pass
slack          open      setup -0.637 ns at ss in func (53 endpoints, TNS
                         -11.68 ns, u_xfer3 dout1 into rdata1); hold met
                         in both modes at every corner, worst +0.042 ns
                         at ff (F04: -0.018 ns in shift)
clocks         open      clock-pin slew 414 ps at tt on 140 of 6,679 pins
                         (F04: 311 ps on 127); port register skew passes
electrical     open      1,040 slew misses at ss (worst
                         u_target.u_macro/din0[9] 3.90 ns) and 62
                         capacitance misses (F04: 1,200 and 53)
drc            clean     no marker from the kit's deck (F04: 370);
                         density not checked
lvs            clean     (F04: 72 shorts); the SRAMs are the kit's black
                         boxes
=============  ========  ==================================================

8.1 Routing, DRC and LVS alone
------------------------------

With those three rows removed from the pending list, the command ran the
three groups alone on the same layout (--only routing,drc,lvs, its own
output folder, 10 cores, 27 minutes): routing 6 of 6 items, LVS 11 of 11
and DRC 3 of 3 pass. The DRC deck does not check density, and both decks
take the SRAMs as the kit's black boxes. A run of some groups is no
sign-off, so the recorded verdict stays the whole run's.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 354 s
   PASS  lvs          11 of 11 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1616 s

The remaining setup misses are all half-cycle reads of memories in the
west leg's upper row, whose read registers lie far from the macro (study
P07). Of the 1,150 pins in the slow corner's slew report, 786 are antenna
diodes on slow nets, 191 are SRAM inputs (127 of them address and mask
pins judged against the kit's 0.04 ns) and 173 other cell pins; the ECO
stage's repair_design was to take them. The tt clock-pin slew is on tree
builder buffers with few, far sinks (study C03).

9. Own checks and hand-off
==========================

On the final layout, with the final stage's SPEF at both corners where
timing is used:

====================  ========  ==========================================
Check                 Verdict   Figure
====================  ========  ==========================================
gated flops           pass      6,050 of 6,679 flops behind a gate, 90.6%
reset simulation      pass      no control output unknown after any reset,
                                RTL and final netlist
scan shift            pass      8 chains, 6,678 flops, every pattern
                                arrives at scan_out
floorplan and scan    fail      utilization 46.2% outside 38 to 46%; every
                                other item passes
clock report          fail      section 7
bad inputs            pass      each own check fails on its bad input
====================  ========  ==========================================

The hand-off views (GDS, LEF, netlist, SPEF, the mode SDCs and a Liberty
view for each mode and corner, each corner written in a session of its
own) were written from this layout.

10. Open
========

Every miss is on the pending list: the ECO stage's bent wires
(eco_stage), utilization with the diodes, antenna, setup on the upper
row's reads, slew and capacitance, clock insertion, skew and gate windows,
clock-pin slew at tt, the lanes region's density, the size, the register
bus phase and the mutant survivors.
