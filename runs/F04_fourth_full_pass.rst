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
