.. ===========================================================================
.. F11_eleventh_full_pass.rst    route and ECO of study S04's tree stage
.. ===========================================================================

==========================================
F11 Route and ECO of Study S04
==========================================

Run F11 took the global route database of study S04 (run F08's placement,
tree stage with leaf pads by slew, gate copies cut at macros and a copy on
a full trunk piece where that saves more than 300 um) through detailed
route, the ECO stage of commit fa4033d (direct guides for detoured clock
nets, record E10), the final stage and a sign-off run with ``--record``,
on 12 threads. The machine was replaced before the verdict, the clock
report and the hand-off views were read, so this record holds only what
was read while it ran. Run F12 replaces it on changed RTL (record F12).

1. Route
========

=====================================  ======================  ======================
Figure                                 F09                     F11
=====================================  ======================  ======================
Overflow, first global route           29                      12
Global route wire                      3,592,643 um            3,561,648 um
Violations after the first iteration   36,133                  35,427
Detailed route wire                    2,688,122 um            2,666,178 um
Vias                                   458,576                 455,436
Antenna rounds (diodes)                --                      2 (123 and 15)
Violations at the end                  0                       0
=====================================  ======================  ======================

Detailed route took 1 h 37 min on 12 threads.

2. ECO stage
============

The clock pass found one clock net that its global route took round a
macro (net_clock_ddc_3_2, 213.5 um of pins' half perimeter, 572.7 um of
guides) and gave it a direct guide. After the clock pass setup was
+0.007 ns at ss, with 18 slew misses and 1 capacitance miss. The main pass
rerouted 3 detoured signal nets (3 buffers, 12 diodes off), made one leaf
pad clkbuf_2 (clock_leaf_187_pad_8078363) and left 8 clock drivers over
0.200 ns at ss (clock_core_east 0.242, clock_ddc_west and clock_ddc_east
0.235, clock_core_north 0.217, clock_core_west_1 0.215, split_46 0.213,
gram_0_driver 0.210, split_14 0.207). It added or resized 9 cells and
routed 18 nets again. After it setup was +0.125 ns at ss and hold +0.284 ns
at ss and +0.042 ns at ff, with no slew or capacitance miss. The hold pass
added no cell (hold +0.033 ns at ff in func). The stage took 44 minutes.

3. Sign-off figures
===================

The run with ``--record`` wrote these figures. Its verdict was not read.

=====================================  ======================  ======================
Figure                                 E09                     F11
=====================================  ======================  ======================
Setup slack, ss                        +0.09446 ns             +0.125465 ns
Hold slack, ff                         +0.035075 ns            +0.033175 ns
Power at the workload, tt              81.95 mW                81.52 mW
Wire length                            2,683,490 um            2,659,950 um
Cell area                              503,821 um2             500,426 um2
=====================================  ======================  ======================

4. Not checked
==============

The sign-off verdict, the clock report (insertion, skew, gate arrival and
clock-path slew), the floorplan check, the hand-off views and the own
checks on F11's final layout were not read. No F11 figure stands in the
README.
