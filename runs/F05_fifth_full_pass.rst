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
