.. ===========================================================================
.. S06_lanes_copies_and_pad_trim.rst    study S06: lanes copies, pad trim
.. ===========================================================================

==========================================
S06 Lanes Copies and the Gate Pad Trim
==========================================

On the routed layout of run F12 the ddc_clk tree reached its latest sink
at 3.091 ns against 3.0 ns, and the table write copy u_cell_4 took its
clock at 1.143 ns (early) against 1.2 ns (record F12). The tree stage had
balanced the ddc_clk leaves to 3.034 ns. Its latest leaves lay below the
lanes copy u_cell_1, which drove 238 flops through six middle buffers
spread over up to 260 um, and whose latest leaf input came 1.31 ns after
the copy's clock pin. The table write copy had settled at 1.370 ns against
its target of 1.46 ns, inside the window of 1.33 to 1.54 ns, and the
routed south-west trunk brought it 0.106 ns earlier. The copies on that
trunk all came 0.11 to 0.18 ns earlier than the estimate, every other copy
0.02 ns earlier to 0.07 ns later.

Each trial ran the tree stage alone (ORFS do-cts) on F12's 3_place.odb.
Figures are the tree stage's own, at ss with placement parasitics.

1. Pad step
===========

A probe on F12's tree stage database added clkbuf_4 pads in front of
three copies, and swapped each of the table write copy's two pads for
other cells. One clkbuf_4 pad adds 0.205 to 0.218 ns, as much as the
window is wide, so 2 pads put u_cell_4 at 1.370 ns and 3 at 1.579 ns,
past the window.

====================================  ==================
Swap of one of u_cell_4's two pads    Arrival at its CLK
====================================  ==================
None (clkbuf_4)                       1.370 ns
clkbuf_1, clkbuf_2                    1.315 to 1.333 ns
clkbuf_8, clkbuf_16                   1.353 to 1.388 ns
clkdlybuf4s15_1                       1.505 to 1.506 ns
dlygate4sd1_1                         1.548 to 1.549 ns
clkdlybuf4s25_1                       1.651 to 1.653 ns
====================================  ==================

2. Trials
=========

=============================  ============  ============  ============  ============  ============
Tree stage on F12's placement  t1            t2            c2            c5            c6
=============================  ============  ============  ============  ============  ============
Flops per lanes copy           300           150           150           150           150
Pad trim                       none          none          both ways     incremental   commit
                                                                                       3b89960
core_clk leaves balanced to    3.721 ns      3.721 ns      3.721 ns      stopped       3.721 ns
ddc_clk leaves balanced to     3.034 ns      2.715 ns      2.715 ns      stopped       2.715 ns
Table write copy u_cell_4      1.370 ns      1.370 ns      1.505 ns      stopped       1.505 ns
=============================  ============  ============  ============  ============  ============

t1 repeats F12's tree stage database bit for bit. With copies of 150
flops the lanes gate has 15 copies at 1.365 to 1.420 ns, each with three
middles or fewer, and the ddc_clk leaves balance 0.319 ns earlier, with
core_clk unchanged.

The first trim (c2) changed a pad of every copy further than 0.05 ns from
its target in either direction. It moved the copies of the south-west
trunk from 1.51 to 1.48 ns with clkbuf_1 pads, where the routed trunk
would put them under 1.2 ns, so the trim now acts only on copies early of
their target. A version that timed each trial swap incrementally (c5)
read the copies up to 0.3 ns early, because the resizer drops the
parasitics of a swapped cell's nets, so each swap is timed on parasitics
estimated again. In c6 five copies took a clkdlybuf4s15_1 pad: table_4
(1.370 to 1.505 ns), solver_4 (1.355 to 1.480 ns), gram_2, gram_6 and
gram_16 (1.371 to 1.387 ns to 1.490 to 1.527 ns). The tree script took
341 s against 158 s.

3. Outcome
==========

Lanes copies of 150 flops and the trim with clkdlybuf4s15_1 (step
0.05 ns) are in the flow from commit 3b89960, and run F14 built its trees
with them on the placement of study P08. Its ddc_clk tree met its limit
and its core_clk tree did not keep F12's figures (record F14), so both
are off by default (lanes copies of 300 flops, no trim cell). The global
route stage on c6's tree database left no overflow after 15 extra
iterations (3,517,316 um; F12: none after 13, 3,511,285 um), with setup
+0.003 ns after its repair and 53 hold buffers. Whether the two settings
alone, on F12's placement, keep F12's routed core_clk tree was not run to
detailed route.
