.. ===========================================================================
.. F01_first_full_pass.rst    first pass through the trees and routing
.. ===========================================================================

==========================================
F01 First full pass at the 34% outline
==========================================

The run takes the second memory arrangement (record A02) at the outline
drawn for 34% through the clock trees, global and detailed routing. It uses
the scripts and settings of commit 51cb3ef, placed on 4 threads and routed
on 8 (detailed route on 11). The placement is the one judged in A02 (32.4%
of the L less the macros, 463,934 um2 of cells).

1. Clock trees
==============

clock_trunks.tcl placed 10 trunk buffers and 21 taps and split the Gram,
solver and lanes gates into copies, then handed 44 nets to the tree builder.
The trunk arrivals at the slow corner, before the trees below the taps, are
given below for the buffers along the core_clk trunk.

==========================  ==========  ==========  ==========
Buffer                      x um        y um        Arrival ns
==========================  ==========  ==========  ==========
clock_core_root             1,446.7     16.3        0.533
clock_core_stem_1           1,598.5     856.8       1.253
clock_core_east_1           2,254.5     854.1       1.638
clock_core_north_1          1,351.0     1,166.9     1.806
clock_core_north_2          1,351.0     1,724.5     2.086
clock_core_west_1           811.9       647.4       1.691
clock_core_west_2           25.3        647.4       2.009
==========================  ==========  ==========  ==========

After the trees, with placement parasitics at ss_100C_1v60, the clocks
reached their sinks as follows.

==========  =============  =============  ==========
Clock       Earliest ns    Latest ns      Skew ns
==========  =============  =============  ==========
core_clk    1.22           5.82           4.60
axil_clk    6.53 (source   7.37           0.84
            2.77 to 3.07)
ddc_clk     2.37           3.79           1.42
==========  =============  =============  ==========

The latest core_clk sinks are the Gram multiplier's registers
(u_gram.u_multiplier.partial_rows, 5.82 ns), behind a Gram gate whose 2,625
sinks reach 2,042 um from the gate's centroid. The tree misses the 3.5 ns
insertion and 0.6 ns skew limits, and the gate arrivals (1.18 to 2.04 ns
late, against 1.2 to 1.6 ns) as well. STA also warns that the generated
axil_clk has no path from core_clk to its source pin (STA-1062), so the
register bus latency in this run is not trustworthy.

Timing repair after the trees left setup at -1.51 ns with 92 failing
endpoints (TNS -37.75 ns), from 4,498 before repair, and inserted 216 hold
buffers. The worst paths are the tone link (tone_ready into
u_sequencer.tw_tone, -1.51 ns, and tone_data outputs, -1.16 ns), because
the tone pins sit on the north edge beyond the west leg's memory rows, about
900 um from the sequencer, and the Gram accumulators (-0.46 ns).

2. Global route
===============

Three attempts stopped inside the global route stage before it passed:

========================================  ======================================
Stop                                      Change that followed
========================================  ======================================
GRT-0232 in the incremental route after   repair at global route skipped
repair_design                             (SKIP_INCREMENTAL_REPAIR = 1)
GRT-0116 in the incremental route after   -allow_congestion added to the
power recovery                            stage's incremental routes
GRT-0232 in antenna repair's reroute      antenna repair after detailed
                                          routing only
========================================  ======================================

With met1 and met2 derated by 0.15 and 10 iterations the route left 77
overflowing edges (47 of the 56 after 30 iterations lay in the one row of
gcells along the south-row tables' top faces, where the router reaches their
dout1 pins). Total wire length was 3.31 m.

3. Detailed route and final stage
=================================

The first detailed route was stopped in its third iteration, when it was
clear that it would not finish within the session (49,955 violations after
iteration 0 and 35,371 after iteration 1, about 14 minutes each on 8
threads). The run was started again on 11 threads with
DETAILED_ROUTE_END_ITERATION = 3 and without antenna repair, both on the
command line only, and ended after four iterations with 8,218 violations
(49,955, 35,371, 32,479, 8,218), 87% of them on met1 (4,848 shorts and
3,333 spacing). The final stage then stopped on the outline's reserved
obstructions (ODB-1111), which pre_final_report.tcl now keeps, and wrote
the DEF, the netlist, the SPEF (OpenRCX) and the merged GDS.

4. Sign-off
===========

The sign-off command ran on the final layout of this pass in seven
invocations side by side, one for each group of checks (--only with an out
folder each), so that every check had run before the session's landing.
Together they cover every check of the configuration. The bench,
coverage and mutants figures are those of the same command on the RTL.

=============  ========  ==================================================
Check          Verdict   Figure or first miss
=============  ========  ==================================================
lock, design   pass
bench          pass      15 of 15 items, fit_cycles 3,075
coverage       pass      99.3% of lines, 98.8% of branches
mutants        pass      86.7% and 70.0%
gatesim        pass      22 of 22 items, synthesized and final netlists
size           pass      57,111 cells synthesized
structure      pass      7 of 7 items
crossings      pass      9 of 9 items, 581 crossings under 7 schemes
equiv, rtl     pass      6 of 6 items each
placement      pass      59,388 cells, 475,778 um2
macros, grid   pass
routing        fail      7,715 router violations (detailed route cut off)
antenna        fail      487 nets
power          pass      75.6 mW, of which 48.5 mW in the SRAMs
ir             pass      0.038% (0.68 mV), fed over the met5 pins
corners        pass
parasitics     pass
slack          fail      setup -2.099 ns at ss in func (281 endpoints);
                         hold -1.236 ns at ss, -0.451 ns at ff
clocks         fail      port skew 1.532 ns on core_clk, 0.850 ns on
                         ddc_clk; clock slew 444 ps at tt
electrical     fail      231 pins over the slew limit at ss (3.28 ns),
                         66 over capacitance
sdc            pass      23 of 23 items
constrained    pass      19 of 19 items
exceptions     pass      3 of 3 items
goals          pass      fit_cycles 3,075 against 4,400
record         error     runs/signoff.csv holds no recorded run yet
lvs            fail      462 shorts, VDD with VSS among them, from the
                         router's met1 shorts; 10 of 11 items pass
drc            fail      12 of 15 rules break, m1.2 spacing most often
                         (1,848 markers), all at the router's violations
=============  ========  ==================================================

The worst setup path runs from u_regs.cmd_valid (axil_clk) to
u_sequencer.tw_tone[6] (core_clk). In the flow axil_clk has no source
latency (record C01), so repair there saw this path with a wrong clock. The
worst hold paths are scan hops from the coefficient store's read register to
the Gram operands (u_coef_store.rdata1 to u_gram.operand_b_real SCD), where
the first trunk script put the two ends 1.5 ns apart in clock arrival. The
slew and capacitance misses lie on the hold buffers and on the long nets
out of the reset synchronizers.

The project's own checks on the final netlist and layout gave the figures
below. The clock report reads the first trunk script's trees, which record
C01 improves on.

==================================  ========  ===================================
Check                               Verdict   Figure
==================================  ========  ===================================
Gated flops                         pass      6,050 of 6,679 flops, 90.6%
Four-state reset simulation         pass      RTL and final netlist
Scan shift through all 8 chains     pass      with the functional inputs toggling
Floorplan and scan check            pass      2 items open (utilization 34.9%)
Clock report at ss, func and shift  fail      core_clk 5.82 ns, skew 2.98 ns;
                                              ddc_clk 3.80 ns, skew 1.12 ns;
                                              every gate outside 1.2 to 1.6 ns;
                                              clock slew 1.652 ns at the Gram
                                              levels
==================================  ========  ===================================

5. Outline
==========

The final standard-cell area is 499,423 um2 with taps (the floorplan
check's count) and 475,778 um2 without them (sign-off's placement figure),
34.9% of the L less its macros. At 45% this cell area gives an L core of
2.820 mm2, a core box of 2,140.7 x 1,646.7 um and, with the 10 um margin, a
die box of 2,160.7 x 1,666.7 um, 3.601 mm2.

6. Not run
==========

The hand-off views were not written from this layout. Hold repair at the routed stage and the ECO stage do not exist
yet.

7. Flow constraints
===================

The flow's stage SDC files of this run had lost the pins of the crossing
exceptions when scan_replace.tcl created the scan flops anew (record F02).
From the floorplan on, placement, the trees and their repair ran with every
path from core_clk and ddc_clk bounded to 12 ns without clock latency and
with no hold check on those paths, so the flow's hold repair never saw the
misses on the scan hops that sign-off reports above. The sign-off figures
themselves come from the mode SDCs and are not affected.
