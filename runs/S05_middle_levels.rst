.. ===========================================================================
.. S05_middle_levels.rst    study S05: middle levels below gate copies
.. ===========================================================================

==========================================
S05 Middle Levels Below the Gate Copies
==========================================

The tree stage of run F12 balanced the core_clk leaves to 3.721 ns and the
ddc_clk leaves to 3.034 ns, and the routed trees missed both insertion
limits (record F12). Only 10 of the 390 core_clk leaves had inputs later
than 2.97 ns: the four leaves of u_xfer3's read registers (3.433 ns,
Gram copy 4, no middle level) and six leaves of the Gram copy at the
band's west end (3.254 to 3.291 ns, Gram copy 0). Copy 0 has eight leaves
and two middle buffers. The bisection cut them two and six, and the split
pass put two split buffers below the six-leaf middle, one level more than
its sibling (2.969 ns). Study S05 asks whether the middle levels can give
copy 0's leaves its sibling's arrival.

Each trial ran the tree stage alone (ORFS target do-cts) on F12's
3_place.odb, on 4 threads beside other runs, with the checkout of commit
2e64370. Figures are the tree stage's own (4_1_cts.log), at ss with
placement parasitics.

1. Trials
=========

The table gives the latest leaf inputs of the two copies and the balance
of each tree.

==================================  ==============  ==============  ==============
Tree stage on F12's placement       Baseline        Fanout 3        Even middles
==================================  ==============  ==============  ==============
CAL_LEVEL_FANOUT                    4               3               4
Middles cut at                      widest gap      widest gap      equal counts
Gram copy 0, latest leaf input      3.291 ns        3.030 ns        3.278 ns
Gram copy 4 (xfer3), latest input   3.433 ns        3.696 ns        3.433 ns
core_clk leaves balanced to         3.721 ns        3.964 ns        not read
ddc_clk leaves balanced to          3.034 ns        3.180 ns        not read
==================================  ==============  ==============  ==============

The baseline repeats F12's tree stage to the last digit. A fanout of 3
gives copy 0 three middles with no split buffer, and its leaves come 0.26
ns earlier, but copy 4's four leaves then need two middles and come 0.26
ns later, and the ddc_clk balance rises by 0.146 ns, whose leaves were
not read. Equal counts (the bisection's slack set to 0 for middles, in a
copy of the scripts) give copy 0 four leaves a middle, and its leaves
still come at 3.264 to 3.278 ns; whether the split pass split those
middles was not read. The even-middle trial was stopped after its leaf
report.

2. Outcome
==========

No setting was changed. Copy 0 needs middles of at most three leaves, and
copy 4 needs none, so a single fanout does not serve both. A rule that
caps a middle's leaves by its net's estimated slew, ahead of the split
pass, could serve both; it has not been tried. That alone leaves copy 4
the latest (3.433 ns); study A04 turned xfer3 MX and brought that copy's
leaves 0.31 ns earlier. The latest ddc_clk leaves (2.708 ns) lie under a
lanes copy's middle of five leaves.

3. Not checked
==============

None of the trials went on to global route. The even-middle scripts were
a local copy and are not committed.
