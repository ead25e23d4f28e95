.. ===========================================================================
.. S03_leaf_pads_and_copy_cuts.rst    study S03: leaf driver pads, copy cuts
.. ===========================================================================

==============================================
S03 Leaf Driver Pads and Copy Cuts at Macros
==============================================

Records F09 and E09 trace the clock tree's worst slews and latest sinks to
two choices of the tree stage: every leaf balance pad is clkbuf_1, also
the last one of a chain, which drives the leaf buffer's input (a
clkbuf_16 some 20 to 30 um away); and the solver gate's copies are
grouped by distance alone, so that two copies whose sinks lay on both
sides of the solver store had their spots inside the store and hung on
the south trunk, with levels across the macro. Study S03 took run F08's
placement (3_place.odb of build/s02, as S02 and F09) in build/s03 on 4
threads through the tree stage and global route with the flow of commit
51287b3 and two settings that are off by default at that commit:
CAL_BALANCE_PAD_SLEW = 0.15 and CAL_COPY_SPLIT_AT_MACROS = 1.

1. Leaf driver pads
===================

After the tree builder each padding pass gives the last pad of a leaf
clkbuf_2 where clkbuf_1 leaves the pin that it drives over
CAL_BALANCE_PAD_SLEW at ss on the placement estimate, and clkbuf_1 back
to every other pad of the chain. The figures are the slews at the
leaf pads' loads, read on the tree stage's database (4_cts.odb) with the
placement estimate at ss:

==================================  ================  ================
Tree stage on F08's placement       S02 (F09's tree)  S03
==================================  ================  ================
Leaf pads at 0.04 to 0.15 ns        1,334             1,763
Leaf pads at 0.17 to 0.27 ns        390               none
Worst leaf pad load                 0.278 ns          under 0.16 ns
Pads: clkbuf_4, clkbuf_1, clkbuf_2  181, 1,606, 0     184, 1,247, 391
Pad area                            7,387 um2         8,019 um2
core_clk leaves balanced to         3.840 ns          3.840 ns
ddc_clk leaves balanced to          2.976 ns          2.976 ns
Worst clock-tree pin (estimate)     not read          0.207 ns,
                                                      clock_core_east_1_pre/A
==================================  ================  ================

The pads cost 632 um2 more, about 0.05 points of utilization: clkbuf_2
delays less than clkbuf_1, so 35 more pads balance the leaves. The commit
that added the settings (51287b3) gave +182 um2 from the leaf pads'
masters alone; the count above reads every pad of the database.
On F09's routed layout the 0.17 to 0.27 ns pads read 0.21 to 0.32 ns
(record F09). The stage took 9.5 minutes on 4 threads.

2. Copies cut at macros
=======================

A gate copy group whose spot falls inside a macro or the notch is cut in
two at its widest gap, and two groups are not merged into one whose spot
does. The solver gate:

======================  ================================  ================================
Copy                    S02                               S03
======================  ================================  ================================
u_gate_solver.u_cell_3  17 sinks, spot (1,839, 228)       166 sinks, spot (1,885, 573),
                        inside the store, on the south    north of the store, on the
                        trunk at y = 36                   trunk at y = 818
u_gate_solver.u_cell_5  56 sinks, spot (1,920, 221)       137 sinks, spot (1,915, 705),
                        inside the store, on the south    north of the store, on the
                        trunk at y = 36                   trunk at y = 818
======================  ================================  ================================

The gate copies stay at 44, and the solver copies south of the store now
take only sinks south of it (121 and 92 sinks at y = 51 and 34).

3. Global route
===============

=====================================  ======================  ======================
Global route stage                     S02 (F09)               S03
=====================================  ======================  ======================
Overflow, first route                  29                      29
Wire                                   3,592,643 um            3,589,835 um
Setup after the stage's repair         +0.004 ns               +0.005 ns
Hold buffers of the stage              7                       2
Clock nets whose guides span 250 um    6                       1 (net_clock_ddc_3_route_1)
beyond their pins' box
=====================================  ======================  ======================

The five detours that went away are the core_clk south line's last
pieces, net_clock_solver_1_3 and the solver copy's spot route, all in the
south edge channel under the solver store; with the copies cut at the
store, fewer clock nets cross the channel's throat. The stage took 27
minutes on 4 threads. Timing figures are the stage's own on the global
route's parasitics with both corners loaded.

4. Not checked
==============

The detailed route of S03 was started on 4 threads at the end of this
record's session; its result, the ECO stage, sign-off and the clock report
on its routed layout are not in this record. The clock latency and skew
on the routed trees are not known yet. The settings stay off by default
until a full run has them.
