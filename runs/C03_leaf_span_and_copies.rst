.. ===========================================================================
.. C03_leaf_span_and_copies.rst    leaf span limit and gate copies by span
.. ===========================================================================

==========================================
C03 Leaf Span and Gate Copies
==========================================

Run F04's sign-off found 127 register clock pins over the 150 ps clock slew
limit at tt, the worst 311 ps. On F04's final layout every one of them hangs
on a tree builder buffer (clkbuf_16) with 8 to 22 sinks spread far apart: one
below a solver gate leaf drove 14 flops over 578 by 680 um. The planned
levels cut a copy's sinks into leaves of at most 60 by count only, so a
leaf can take in sinks from far corners of its region. This study tried a
span limit on the leaves, a smaller copy size and gate copies cut by span,
each as a tree stage on 4 threads in a scratch folder, with the clock
report on the tree database (placement parasitics, ss).

1. Trials
=========

The first F05 placement is the one with the hot-spot boxes (record F05,
section 1); F05's placement is F04's.

=====  ==============  ======================================  ====================  =======  ====================  ==========
Trial  Placement       Change                                  core_clk, ns          Skew     ddc_clk, ns           Clock slew
=====  ==============  ======================================  ====================  =======  ====================  ==========
F05a   first F05       leaves halved to a 400 um span          3.78 to 4.60          0.403    3.04 to 3.72          0.765
c03b   first F05       as F05a, and 400 flops a gate copy      3.70 to 4.59          0.476    3.09 to 3.72          0.806
F05    F04's           none (leaf count only)                  3.64 to 4.37          0.332    3.06 to 3.64          0.528
c03d   F04's           400 um span, middles over compact sets  3.75 to 4.54          0.375    3.07 to 3.65          0.597
c03e   F04's           as c03d, and gate copies to a 900 um    3.92 to 4.93          0.570    3.08 to 3.65          0.807
                       span
=====  ==============  ======================================  ====================  =======  ====================  ==========

In F05a the middle buffers drove up to 11 leaves spread over the region,
and those leaves arrived 0.85 ns after their target. c03d groups the
leaves into middles by their centroids, which takes back part of that, but
still ends 0.17 ns later than F05 at the latest sink. In c03e the table gate
split into 10 copies and the Gram gate into 21, some far from the trunk, and
their arrivals reached 3.0 ns (window 1.2 to 1.6 ns). A trial with 400 flops
a copy and a 900 um span on the first F05 placement stopped in the tree
script on a copy that held only SRAM clock pins (the centroid of no flops);
c03e ran with that fixed in the scratch copy of the script.

2. Reading
==========

No trial lowers insertion or skew, and the clock report gives the slew of
every clock pin, buffer inputs included, so it does not show the register
pins' slew at tt that sign-off judges; that would need a routed layout.
The latest leaves in all trials are the same as in F04: the table gate's
SRAM clock pins on the west edge (clk0 of the transfer tables at x = 35 um,
3.63 to 3.67 ns against a target of 2.70 ns in F05), then the solver and
Gram gates' SRAM pins (3.44 and 3.33 ns). Every other leaf is padded to
them, so the sinks' insertion follows the SRAM pins of the far west edge
and not the leaf cut.

The flow keeps the leaf count alone (CAL_LEAF_SPAN = 0). The span limit
stays in the script as an option; the middle grouping and the gate copies
by span were not taken into it.
