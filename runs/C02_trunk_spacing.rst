.. ===========================================================================
.. C02_trunk_spacing.rst    trunk buffer spacing on the F02 placement
.. ===========================================================================

==============================================
C02 Trunk Buffer Spacing
==============================================

After the trees of run F02, six of the eleven gate copies arrived up to
73 ps after the 1.6 ns limit. Their trunk points are fed by trunk buffers
up to 1,100 um apart, so a copy near the end of a long trunk span can be
padded later but never earlier. The tree stage was run again on the F02
placement (commit d3d30b0, 4 threads) with the buffers at most 600 um
apart, and the clock report was read at ss_100C_1v60 with placement
parasitics.

1. Result
=========

The table compares the two spacings.

==========================  ================  ================
Figure                      1,100 um (F02)    600 um
==========================  ================  ================
Trunk buffers               10                13
core_clk insertion, ns      3.83 to 4.62      3.67 to 4.53
core_clk skew, ns           0.370             0.447
ddc_clk insertion, ns       3.13 to 3.69      3.01 to 3.57
ddc_clk skew, ns            0.218             0.233
Gate clocks, ns             1.29 to 1.67      1.21 to 1.58
Clock slew, ns              0.596             0.466
Setup after the trees, ns   -0.443            -0.049
Hold after the trees, ns    -0.758 (SCE)      +0.100 with margin
==========================  ================  ================

With 600 um every gate copy lies inside 1.2 to 1.6 ns, early and late, and
the skew and slew limits still hold, so the flow takes 600 um. Insertion
still misses its limits by about 1 ns on core_clk and 0.6 ns on ddc_clk.
The latest leaves before the tree builder are the SRAM clock pins behind
the table gate at the far ends of the L (xfer3 at 3.83 ns and xfer0 at
3.83 ns, against their 2.70 ns target), which sets the time to which every
other leaf is padded (4.25 ns after the builder). A gate copy nearer those
memories would have to stand on trunk points that are already later than
1.6 ns (2.14 ns at the west end of the band), so the trunk itself must get
faster before the insertion limit can be met.

2. Not checked
==============

The 600 um trees were not routed, and their hold figure comes from the
stage's own repair with the flow SDC of F02, before its hold exception on
the mode pins.
