.. ===========================================================================
.. A04_xfer3_mirrored.rst    xfer3 turned MX, read face to the middle channel
.. ===========================================================================

==========================================
A04 xfer3 Mirrored
==========================================

Study A04 asks whether the upper west-leg table xfer3, turned MX, brings
its read registers close enough to the trunks to meet the core_clk
insertion limit. In R0 its read face looks north onto the north edge
channel, and run F08 placed its 32 read registers there, about 2.9 mm of
channel from the core_clk pin (record F08). In MX the read face looks
south onto the 52 um channel that xfer2's write face shares, so the
registers stand about 430 um farther south.

The study ran in build/s01 with a copy of the flow scripts of commit
218a346 in which the slot of u_xfer3.u_macro reads MX, from F07's
synthesis through floorplan, placement, the tree stage and global route,
on 3 threads beside run F08's detailed route. Nothing else changed. It
did not go on to detailed route.

1. Results
==========

The read registers went to y = 1193 um, beside the new read face. The
table compares the study with run F08, whose placement and flow are the
same but for the orientation. The tree figures are the tree stage's, with
placement parasitics at ss.

===========================================  ==============  ==============
Figure                                       F08 (R0)        A04 (MX)
===========================================  ==============  ==============
xfer3 read paths at placement, ideal clocks  +4.19 ns        +4.18 ns
Worst path at placement, ideal clocks        -1.71 ns        -1.51 ns
Read registers' latest leaf input            3.42 ns         3.11 ns
Latest leaf of core_clk (mean of its sinks)  3.84 ns         3.89 ns
ddc_clk balanced to                          2.98 ns         3.15 ns
Setup after repair at global route           -0.102 ns       -0.086 ns
Overflow after global route                  21 edges        66 edges
Diodes at global route                       2,926           2,414
===========================================  ==============  ==============

The read registers' leaves came 0.31 ns earlier, but the tree's latest
leaf did not move, because another outlying copy took its place: in A04 a
solver copy near the south-east corner (leaf input 3.573 ns), in F08 the
Gram copy for the west end of the band (3.573 ns). Every other leaf is
padded to the latest, so one late copy sets the insertion of the whole
tree. The overflow rose to 66 edges, 37 of them on met3 and 26 on met4;
where they lie was not read from the congestion report.

2. Outcome
==========

Turning xfer3 alone does not lower core_clk insertion while the copy
placement leaves outliers, and it costs routing room in the middle
channel. The cause to fix first is the choice of trunk point for a copy,
which counts route length only and not the arrival that the route gives;
the arrangement stays as it is. Detailed route of A04 was not run, so
whether its 66 edges clear is unchecked.
