.. ===========================================================================
.. S04_copy_piece_saving.rst    study S04: the band's west-end Gram copy
.. ===========================================================================

==============================================
S04 Gate Copies on a Full Trunk Piece
==============================================

Study S03 balanced the core_clk leaves to 3.840 ns at the tree stage, 0.34
ns over the insertion limit before any routed wire. Study S04 reads where
that time comes from and changes the one setting that sets it. It took
run F08's placement (3_place.odb of build/s02, as S02, S03 and F09) in
build/s04 on 4 threads through the tree stage, and on 12 threads through
global route, with the flow of commit 990547f (S03's settings on) and
CAL_PIECE_SAVING = 300 on make's command line; commit e257211 makes 300 the
setting.

1. The latest leaf of S03
=========================

The tree stage's report (clock_trunks.txt of build/s03) names
clock_gram_0_2_2_leaf/A the latest leaf input, at 3.573 ns with 0.267 ns
below it. A probe session on S03's 4_cts.odb (placement parasitics, ss)
followed its clock path back to the port:

==============================  ==============  ======================
Cell                            Place (um)      Role
==============================  ==============  ======================
clock_core_south, _1, _2        1,427 to 531,   south line, root 0.54
                                y = 14 to 33    ns, 1.22 ns at _2
clock_gram_pad_81,              10, 84 to 90    copy 0 of the Gram
u_gate_gram.u_cell,                             gate and its driver at
clock_gram_0_driver                             the south-west branch's
                                                corner
clock_gram_0_spot_1, _2, _3     10, 441;        route up the west edge
                                363, 615;       channel and east along
                                391, 615        the band
clock_gram_0_2, clock_split_44  474, 653;       middle level and split
                                521, 729        buffer to the leaf
==============================  ==============  ======================

The copy serves 41 sinks around (387, 615) at the band's west end. The
band branch's piece after clock_core_west_2 (driven at 1.225 ns, reached
by the window's 1.54 ns up to x = 798.6 um) lies 416 um from that spot,
but it already carried five copies (gram_1, gram_14 to gram_16 and
solver_10), and a copy hangs on a full piece only where that saves more
than CAL_PIECE_SAVING (500 um) of route. The free alternative, the south
line's piece to the south-west corner, cost 467 um more, so the copy stood
at the corner and its route ran about 1 mm round the west leg's lower
memory row.

2. S04 at the tree stage
========================

With CAL_PIECE_SAVING = 300 the copy stands on the band piece as its
sixth copy. Figures are the tree stage's own (clock_trunks.txt, 4_1_cts.log)
and a count of the clock cells in 4_cts.odb:

==================================  ====================  ====================
Tree stage on F08's placement       S03                   S04
==================================  ====================  ====================
Gram copy 0 on the trunk at         (-12.4, 91.6),        (884.7, 609.8),
                                    south-west corner     band piece
Its latest leaf input               3.573 ns              3.289 ns
Latest leaf input of the tree       3.573 ns (gram_0)     3.417 ns (gram_6)
core_clk leaves balanced to         3.840 ns              3.708 ns
ddc_clk leaves balanced to          2.976 ns              2.976 ns
Gate copy arrivals                  1.363 to 1.524 ns     1.363 to 1.527 ns
Pads: clkbuf_4, clkbuf_1, clkbuf_2  184, 1,247, 391       180, 955, 392
Pad area                            8,019 um2             6,898 um2
Clock cells, area                   2,757, 31,056 um2     2,458, 29,842 um2
==================================  ====================  ====================

The read registers beside xfer3's north face, for which the saving was
set to 500 um, save about 1 mm on a full piece and keep their place.

The tree's latest leaves are now those of copy gram_6 (32 sinks at
(378, 1,630), the west leg's north-west corner). The probe found its copy
at (1,292, 818) on the north branch's first piece (1.48 ns), and its route
up the notch's west edge and west along the north edge channel (four
repeater pairs, 1.74 mm). The straight distance from the core_clk root
to those sinks is 2.68 mm, and the trunks of the plan take about 0.3 ns
for each 550 um, so that with the gate, its driver, a middle level and a
leaf those sinks come at about 3.3 ns or more on any path. That latency is set by the
floorplan, the root pin's place and the repeater spacing that the
clock-path slew limit allows, not by a choice of the tree stage.

3. Global route
===============

=====================================  ======================  ======================
Global route stage                     S03                     S04
=====================================  ======================  ======================
Overflow, first route                  29                      12
Wire                                   3,589,835 um            3,561,648 um
Setup after the stage's repair         +0.005 ns               +0.013 ns
Hold buffers of the stage              2                       49
Antenna diodes of its five rounds      2,486                   2,347
=====================================  ======================  ======================

The hold buffers are the repair's 0.1 ns margin: the worst hold slack
before repair was +0.050 ns (u_solver.stage_multiply[2]), and every one
of the 49 endpoints met hold without them. The stage took 19.5 minutes
on 12 threads. Timing figures are the stage's own on the global route's
parasitics with both corners loaded.

4. What follows
===============

Run F11 routes S04's global route database (record F11).

5. Not checked
==============

The clock latency and skew on S04's routed trees are in record F11, not
here. The path to the gram_6 leaves was read once, at the tree stage; no
trunk or pin arrangement that would shorten it was tried.
