.. ===========================================================================
.. S02_balance_pads.rst    study S02: balance pads and antenna margin
.. ===========================================================================

=========================================
S02 Balance Pads and Antenna Margin
=========================================

Run F08 filled 45.4% of the L less its macros against the specification's
45% (record F08). Two items of its area come from settings rather than
from the logic: the pads with which the tree stage balances the leaves,
1,614 clkbuf_4 cells of 7.5 um2 (12,117 um2), and the antenna diodes that
the global route stage puts in at a ratio margin of 10% (2,926 after
global route, 3,036 at the end, 2.5 um2 each). Study S02 took F08's placed
database (3_place.odb of build/f08) in build/s02 on 6 threads through the
tree stage and global route with the flow of this record's commit, and is
continued there as run F09.

1. Balance pads
===============

A pad only has to delay a leaf's input. clkbuf_1 has half the area of
clkbuf_4 (3.75 against 7.51 um2) and drives one pad or a leaf buffer's
input, a few femtofarads, at more delay each, so fewer pads give the same
delay. The pad cell became a setting.

================================  ==============  ==============  ==============
Tree stage on F08's placement     F08 (clkbuf_4)  S02a            S02b
================================  ==============  ==============  ==============
Taps' pads (before the builder)   clkbuf_4        clkbuf_1        clkbuf_4
Leaf balance pads (after it)      clkbuf_4        clkbuf_1        clkbuf_1
Pads                              1,614           1,797           181 + 1,606
Pad area, um2                     12,117          6,745           7,387
Cell area after the tree, um2     502,876         497,174         498,390
core_clk leaves balanced to       3.840 ns        3.856 ns        3.840 ns
ddc_clk leaves balanced to        2.976 ns        3.145 ns        2.976 ns
Lanes gate copies                 1.363-1.409 ns  1.402-1.540 ns  as F08
================================  ==============  ==============  ==============

In S02a the taps' pads were clkbuf_1 too. A clkbuf_1 pad in front of a
gate copy's clock pin adds about 0.13 ns, and the lanes copies settled on
two pads at 1.49 to 1.54 ns (six of eight copies), inside their window (1.33 to 1.54 ns) but
0.13 ns later than with one clkbuf_4, so every ddc_clk leaf came 0.17 ns
later. S02b keeps clkbuf_4 for the taps' pads, which need the finer step
inside a window, and uses clkbuf_1 for the leaf balance after the tree
builder, which pads toward a single time: both trees balance to F08's
times and the pads take 4,730 um2 less (flow setting CAL_BALANCE_PAD).

2. Antenna margin at global route
=================================

Record E03 found that 3,727 of F07's 4,654 diodes stood on nets whose
detailed routes met the antenna rules without them, and F08's cut of the
margin from 30% to 10% saved 1,712 diodes. S02 runs the global route
stage's antenna repair with no margin, so that it repairs only the nets
that break the rules on the global route's estimate; the route stage's two
antenna rounds after detailed routing and the ECO stage's take what the
detailed routes need.

================================  ========================  ========================
Global route stage                F08 (10%)                 S02 (0%)
================================  ========================  ========================
Diodes after global route         2,926                     2,451
Overflow, first route             21                        29
Hold buffers of the stage         105                       7
Setup after the stage's repair    -0.102 ns                 +0.004 ns
Worst endpoint                    u_solver.stage_issue[11]  u_solver.u_mac.acc_a[53]
================================  ========================  ========================

The 475 fewer diodes are 1,190 um2. With the pads, S02's cells come to
about 5,700 um2 less than F08's at the same stage, which is 0.49 points
of utilization. The timing figures are the stage's own, on the global
route's parasitics with both corners loaded.

The hold buffers and setup differ for a reason of their own. On F08's
global route the solver gate copy's driver net in the south edge channel
went round the solver store, its sinks were timed about 2.5 ns late, and
the stage's hold repair put 105 delay cells in front of registers that
that clock captured (record E08, section 1). On S02's global route that
net goes straight, but six others detour as on F08 (the core_clk south
line's last piece, net_clock_solver_1_3, two ddc_clk routes and two solver
copy routes, 218 to 1,005 um of guides beyond their pins' box), which the
ECO stage's clock pass routes again.

3. Not checked, and a correction
================================

S02 was judged at global route only; run F09 continues it through detailed
route and the ECO stage. The pads' delay at tt and ff against clkbuf_4's
was not studied apart: the clock report of F09 reads every corner.

Section 1's reason for clkbuf_1 does not hold for the leaf balance pads: a
pad drives a clkbuf_16 leaf's input 16 to 30 um away, not a few
femtofarads, and on F09's routed layout its output and that input take
0.21 to 0.32 ns at ss, over the SDC's clock-path limit of 0.22 ns at 338
clock-tree pins (E08, with clkbuf_4: 19). The balance at the tree stage
was as section 1 gives; the slew was not read there (record F09, section
5). The ECO stage's main pass now makes such pads larger (record E09).
