.. ===========================================================================
.. F04_fourth_full_pass.rst    fourth pass, outline for 45% routed
.. ===========================================================================

==========================================
F04 Fourth Full Pass
==========================================

The run takes the flow of commit a4dd01e from a clean build folder on 12
threads, with the changes that record F03 asked for: an outline computed
for 45% routed utilization, thinned channel mouths (study P06), a root
buffer that drives the stem alone, trunk buffers 800 um apart, antenna
repair after the global route estimate and the flow SDC of commit 8f3ebf8,
which asks for no hold repair between core_clk and axil_clk. The clock
tree stage ran in a scratch folder on 4 threads from this run's placement,
as the trial of trunk spacing below, and its database was taken over.

1. Placement
============

The outline grows to a core box of 2,150.0 x 1,653.8 um with the notch
corner at (1,300.4, 837.8), an L core of 2,844,748 um2. The placer again
raised its target, now to 0.68 and then 0.709 in the timing-driven passes,
because the mouth boxes take part of the area that the larger outline adds.
Placement holds 464,139 um2 of cells, 40.9% of the L less its macros.

The table gives the density of the 50 um bins (cell area over free area,
bins above 20%), against F03's placement.

=======================  ========  ========  ========  ========
Placement                Bins      > 65%     > 70%     Maximum
=======================  ========  ========  ========  ========
F03                      288       116       15        0.75
F04                      307       97        14        0.73
F04, lanes region        52        18        --        0.73
F03, lanes region        52        18        --        0.73
=======================  ========  ========  ========  ========

The channel mouths and the notch corner are placed at 41 to 50%, against
55 to 70% in F03, while the lanes region at the west end of the band is as
dense as before (the lanes region is the band west of x = 650 um).

2. Clock trees
==============

With the root buffer driving the stem alone and a second buffer beside it
driving the west branch, the first trial at 600 um between trunk buffers
put the table gate, at the far end of the west branch, at 1.892 ns before
the trees, with no pad. A trunk stage costs about 0.47 ns at ss, and its
wire almost nothing (0.465 ns from the root buffer to the first stem
buffer's output at 600 um in F03, 0.466 ns at 800 um here), so the trunk
buffers now stand 800 um apart.

==========================  ==============  ==============  ==============
Gate arrival before trees   F03 (600 um)    F04 at 600 um   F04 at 800 um
==========================  ==============  ==============  ==============
table                       1.514           1.892           1.537
latest other core gate      1.580           1.477           1.543
earliest core gate          1.334           1.352           1.396
lanes copies                1.473 to 1.480  1.416 to 1.466  1.407 to 1.541
==========================  ==============  ==============  ==============

After the trees the clock report at ss with placement parasitics gives
the figures below.

==========================  ================  ================  ==============
Figure, ss_100C_1v60        F03               F04               Limit
==========================  ================  ================  ==============
core_clk insertion, ns      3.67 to 4.47      3.64 to 4.37      3.5
core_clk skew, ns           0.394             0.332             0.6
ddc_clk insertion, ns       3.01 to 3.57      3.06 to 3.64      3.0
ddc_clk skew, ns            0.233             0.244             0.5
Gate clocks, early to late  1.21 to 1.58      1.26 to 1.54      1.2 to 1.6
Clock slew, ns              0.466             0.528             1.0
==========================  ================  ================  ==============

Every gate now lies inside its window. Insertion still misses its limits
by 0.87 ns (core_clk) and 0.64 ns (ddc_clk), as in F03. After the trees
every leaf is padded to the latest one of its tree (core_clk 4.202 ns,
ddc_clk 3.513 ns), so the farthest branch sets every sink's latency. Before
the trees the latest core_clk leaves are the SRAM clock pins of the table
gate (xfer0, xfer2 and xfer3 on the west edge, 1,100 to 1,280 um from the
gate, 3.57 to 3.62 ns against the leaf target of 2.70 ns) and the solver
gate's far leaves (3.03 to 3.09 ns against 2.40 ns, up to 1,169 um from
the copy). A gate copy nearer those pins would need a trunk point that
reaches them by 1.6 ns, and the west end of the trunk takes its clock at
2.33 ns. The trees need fewer stages between the root and the far corners
of the L, which is the next work on them.

3. Global route
===============

Global route found no overflow in its first pass (F03: 76 edges after 30
iterations), at 37.2% of the resources.

==========  ========  ========
Layer       Usage     Overflow
==========  ========  ========
met1        44.6%     0
met2        44.9%     0
met3        31.5%     0
met4        21.9%     0
==========  ========  ========

Repair at global route started from 159 failing endpoints at -0.815 ns
and ended at +0.004 ns with none, with 15 buffers and 37 resized cells, and
added 63 hold buffers (F03: -1.351 ns left and 818 hold buffers in all).
Antenna repair with a ratio margin of 30 found 804 nets, inserted 6,171
diodes in five rounds and left 18 nets for the detailed router's rounds.

4. Detailed route
=================

The stock detailed route on 12 threads went as follows, against F03's.

==========  ============  ==========  ============  ==========
Iteration   F04           Minutes     F03           Minutes
==========  ============  ==========  ============  ==========
0           55,909        13.6        65,118        15.3
1           41,238        11.8        47,213        16.2
2           38,363        10.8        43,577        17.0
3           12,913        18.4        20,833        25.5
4           4,285         12.6        11,169        15.3
5           2,345         7.7         7,017         12.9
6           1,756         6.8         5,448         about 12
7           1,308         5.7         stopped       --
8           860           9.7         --            --
9           784           9.1         --            --
10          371           9.8         --            --
11          254           32.6        --            --
12          190           29.1        --            --
==========  ============  ==========  ============  ==========

From iteration 11 on, most of each iteration ran on one thread, in the
last few routing windows of the band over the solver store and the notch
corner. At about a quarter fewer violations for each half hour, the route
would not have ended within the session, so it was stopped in iteration 13
(153 violations at 70% of it), after 3 hours 20 minutes.

After iteration 10 the violations left are met1 shorts and spacing (314
of 371) in three places: the logic band over the solver store's read face
(x = 1,900 to 2,050 um, y = 450 to 550 um, 189), the band just south of the
notch corner box (x = 1,350 to 1,400 um, y = 600 to 700 um, 62), and the
west mouth of the south row (x = 550 to 650 um, y = 450 to 550 um, 53). The
first is where P06 placed face strips that F04 left out.

5. Route cut off after seven iterations
=======================================

So that this pass reaches sign-off within the session, the same global
route was routed again in a scratch folder on 10 threads with
DETAILED_ROUTE_END_ITERATION = 7 and without the detailed router's antenna
rounds, both on the command line only. Its first seven iterations repeated
the stock route's counts exactly, and it ended after 113 minutes with 1,308
violations (F03's cut-off route: 20,833) and 121 nets over an antenna
ratio (F03: 585).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1308.
   [INFO ANT-0002] Found 121 net violations.

Of the 1,308 violations, 1,080 are on met1 (808 shorts, 495 spacing in
all). The 100 um boxes with the most are the band over the solver store's
read face (x = 1,900 to 2,100 um, y = 400 to 600 um, 658 in all) and the
south side of the notch corner (x = 1,300 um, y = 600 to 800 um, 266).

6. Final stage
==============

The ECO stage was not run on this layout, because its detailed route on a
layout with 1,308 violations would start the router's schedule again. The
final stage read the routed database through the density fill stage,
which only copies it, and wrote the DEF, the netlist, the SPEF and the
merged GDS. The table gives its cells.

==========================  ==========  ============
Cells                       Count       Area um2
==========================  ==========  ============
Sequential                  6,679       180,083
Combinational, multi-input  41,341      216,757
Inverters                   6,587       25,368
Buffers and repair          3,524       28,117
Hold buffers                255         2,552
Clock buffers, inverters    1,890       30,613
Clock gates                 11          248
Antenna diodes              6,171       15,442
Taps                        14,763      18,471
==========================  ==========  ============

The standard-cell area with taps is 517,651 um2, 45.6% of the L less its
macros, inside the floorplan check's band of 38 to 46% (F03: 47.9%).
Without the antenna diodes it would be 43.6%. The stage checks on the
final database pass for the flow SDC and both mode SDCs.

The floorplan and scan check on the final DEF fails on one item, which the
placed database passed: a hold buffer (hold8113, dlygate4sd3_1) stands
between the two stages of u_sequencer.u_dwell_ack_sync, whose flops hang
on two different leaves of the core_clk tree. Repair at the fast corner put
it there to reach the hold margin of 0.10 ns, and it takes about a
nanosecond of the first stage's resolution time at ss. The two stages of
each synchronizer need one leaf, and the net between them must be kept
from repair.

7. Clock trees after routing
============================

The clock report on the final database with the final stage's SPEF at
both corners shows the trunk near its placement figures, where F03's
slowed by up to 3 ns.

==========================  ================  ================  ================  ==============
Figure, ss_100C_1v60        F04 placement     F04 routed        F03 routed        Limit
==========================  ================  ================  ================  ==============
core_clk insertion, ns      3.64 to 4.37      3.60 to 4.58      4.02 to 7.38      3.5
core_clk skew, ns           0.332             0.573             2.792             0.6
ddc_clk insertion, ns       3.06 to 3.64      3.08 to 3.73      2.95 to 3.92      3.0
ddc_clk skew, ns            0.244             0.310             0.626             0.5
Gate clocks, early to late  1.26 to 1.54      1.24 to 1.62      1.30 to 2.96      1.2 to 1.6
Clock slew, ns              0.528             0.597             1.762             1.0
==========================  ================  ================  ================  ==============

Skew and clock slew now meet their limits, and the gates miss their
window only at the table gate (1.611 ns) and one lanes copy (1.616 ns).
Insertion still misses by 1.08 ns and 0.73 ns (section 2).

8. Sign-off
===========

The sign-off command ran once on the final layout with every check and
--record, on 10 cores (32 minutes), with the own checks and the hand-off
views beside it. Its verdict was SIGNOFF OPEN: everything that failed is
on the pending list.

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
routing        open      1,224 router violations (615 met1 shorts, 387 met1
                         spacing), 252 shorts (F03: 15,914)
antenna        open      121 nets (F03: 585)
power          pass      76.8 mW at tt, of which 48.5 mW in the SRAMs
ir             pass      0.041% (0.73 mV), fed over the met5 pins
corners        pass
parasitics     pass
slack          open      setup -0.668 ns at ss in func (57 endpoints, TNS
                         -7.89 ns, SRAM read data of u_xfer3); hold in
                         shift -0.018 ns at ss, -0.013 ns at ff on
                         s_axil_awaddr; func hold, removal and output hold
                         met (F03: -2.240 ns, removal -0.063 ns, output
                         hold -0.681 ns)
clocks         open      clock-pin slew 311 ps at tt against 150 ps on 127
                         pins; port register skew 0.594 ns passes (F03:
                         1.602 ns)
electrical     open      1,200 pins over the slew limit at ss (worst
                         u_solver_store.u_macro/din0[7] 2.64 ns), 53 over
                         capacitance
sdc            pass      23 of 23 items
constrained    pass      19 of 19 items
exceptions     pass      3 of 3 items
goals          pass      fit_cycles 3,075 against 4,400
record         n/a       14 figures written to runs/signoff.csv
lvs            open      72 shorts at the router's met1 shorts (F03: 684)
drc            open      8 of the 11 checked rules broken, 370 markers
                         (m1.2 spacing 288, m2.2 56) (F03: 5,118)
=============  ========  ==================================================

The slew misses are long nets into the SRAMs' data inputs and the 6,171
antenna diodes on them. The ECO stage's repair_design would have taken
them, and its timing repair the setup misses, which are the half-cycle
SRAM reads of the transfer tables at ss.

9. Own checks
=============

The project's checks ran on the final netlist and layout.

==================================  ========  ===================================
Check                               Verdict   Figure
==================================  ========  ===================================
Gated flops                         pass      6,050 of 6,679 flops, 90.6%
Four-state reset simulation         pass      RTL and final netlist
Scan shift through all 8 chains     pass      1,053, 1,053, 1,053, 1,053, 767,
                                              767, 765 and 167 flops
Floorplan and scan check            fail      utilization 45.6% passes; a hold
                                              buffer between the stages of
                                              u_dwell_ack_sync (section 6)
Clock report, both modes, ss and    fail      section 7
ff, final SPEF
Each check on its bad input         fails     as expected
==================================  ========  ===================================

The hand-off views were written from this layout: GDS, LEF, netlist, both
mode SDCs and a Liberty view for each mode at ss, ff and tt, each view in an
OpenROAD session of its own (37 to 46 s each).

10. Outline
===========

The routed standard-cell area is 517,651 um2 with taps and diodes, 45.6%
of the L less its macros, on an L core of 2,844,748 um2 (core box 2,150.0
x 1,653.8 um) and a die box of 2,170.3 x 1,675.5 um, 3.636 mm2. This is the
outline that 45% gives for the routed area, and its die area is the
figure for the die_area goal at RTL freeze.

11. Not run
===========

The ECO stage, the detailed router's antenna rounds and the rest of the
stock detailed route did not run on this layout (sections 4 to 6).
