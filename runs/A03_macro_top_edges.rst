.. ===========================================================================
.. A03_macro_top_edges.rst    memory top edges against the router's tiles
.. ===========================================================================

==============================================
A03 Memory Top Edges at Global Route
==============================================

The overflow that was left after records G01 and A02 did not lie in the
corridors. In the F01 clock-tree database, 63 of the 81 overflowing edges
lay in one row of global-route tiles, directly above the top faces of the
south-row tables and the solver store (y = 483.0 to 489.9 um), with capacity
1 and usage 2 on each. The global router's tiles are 6.9 um square from the
die origin, and every memory top edge stood 1.0 to 1.3 um above a tile
boundary (transfer tables 484.01 um, solver store 463.61 um). The
arrangement aimed at 0.8 um, but place_macro aligns the memory pins to the
tracks and lifted every memory by 0.2 to 0.5 um.

1. Study
========

The memories were moved in the placed databases so that each top edge lay
a given distance above a tile boundary, and global route was run again with
the layer adjustments named below and 10 (F01) or 30 iterations (the 45%
outline). Moving a memory by under 1.1 um leaves the placement and grid as
they were, which is enough for global route.

The table gives the total overflow.

==========================  ===========  ================  ==========  ===============
Database                    Top edge     Adjustment        Overflow    met1 usage
                            above tile   met1 to met4
==========================  ===========  ================  ==========  ===============
F01 trees, 34%              1.0 to 1.3   0.15 0.15 0 0     81          33.7%
F01 trees, 34%              0.8          0.15 0.15 0 0     75          33.7%
F01 trees, 34%              0.4          0.15 0.15 0 0     0           34.8%
Fourth arrangement, 45%     1.0 to 1.3   0.2 0.2 0 0       151         44.8%
Fourth arrangement, 45%     0.4          0.15 0.15 0 0     0           44.7%
Fourth arrangement, 45%     0.2          0.15 0.15 0 0     0           44.2%
Fourth arrangement, 45%     0.4          0.25 0.2 0 0      0           47.2%
Fourth arrangement, 45%     0.4          0.35 0.25 0.05 0  28          50.3%
Third arrangement, 45%      0.4          0.15 0.15 0 0     28          46.3%
Second arrangement, 45%     0.4          0.15 0.15 0 0     32,285      not read
==========================  ===========  ================  ==========  ===============

With the top edges 0.4 um or less above a tile boundary the fourth
arrangement routes at the specification's 45% outline with no overflow
after 21 iterations. The second arrangement, without the soft blockages
over the west leg's rows, still does not route, so the blockages and the
edges are both needed.

2. Fix
======

The arrangement puts each memory's top edge 0.4 um above a tile boundary
and macros.tcl moves the memory back after place_macro, so that the edge
ends where the arrangement put it. The flow takes the fourth arrangement
(channels.tcl blocks the west leg's rows and the south edge channel), the
45% outline with a placement density of 0.60, adjustments of 0.25 and 0.20
on met1 and met2, and 30 global-route iterations. With no overflow left,
repair and antenna repair run at global route again.

3. Not checked
==============

The moved memories were judged by global route only. Detailed routing of
the fourth arrangement at 45% is the next full pass. The edge offset was
tried at 0.2, 0.4 and 0.8 um, so the limit lies between 0.4 and 0.8 um.
