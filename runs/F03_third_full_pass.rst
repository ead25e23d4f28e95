.. ===========================================================================
.. F03_third_full_pass.rst    third pass, first routed layout at 45%
.. ===========================================================================

==========================================
F03 Third Full Pass at the 45% Outline
==========================================

The run takes the flow of commit ff4148a from a clean build folder on 12
threads: the fourth memory arrangement at the 45% outline, the planned
trees with trunk buffers 600 um apart (record C02), global and detailed
routing and the final stage to GDS, then the sign-off command once on the
whole layout with --record. Its detailed route was cut off and its ECO
stage left out (sections 5 and 6). A fault of the flow's hold view found at
global route (section 4) is fixed in commit 8f3ebf8, after this run's
trees and routes.

1. Placement
============

Placement repeats F02's result exactly: 463,815 um2 of cells, 43.3% of
the L less its macros, and +0.030 ns of setup slack with ideal clocks.

2. Clock trees
==============

The clock report at ss_100C_1v60 with placement parasitics gives the
figures below, against the specification's limits.

==========================  ================  ==========  ==============
Region                      Insertion ns      Skew ns     Limit ns
==========================  ================  ==========  ==============
core_clk and axil_clk       3.67 to 4.47      0.394       3.5 and 0.6
ddc_clk                     3.01 to 3.57      0.233       3.0 and 0.5
Gate clocks, early to late  1.21 to 1.58      --          1.2 to 1.6
Clock slew                  0.466 at most     --          1.0
==========================  ================  ==========  ==============

Repair after the trees left setup at -0.049 ns on one endpoint
(u_xfer3.rdata1[21]) and inserted 335 hold buffers.

3. Global route
===============

Global route ended after 30 iterations with 76 overflowing edges (F02: 98).

==========  ========  ========  ========  ==============
Layer       Usage     Overflow  Max H/V   Adjustment
==========  ========  ========  ========  ==============
met1        52.2%     0         0 / 0     0.25
met2        51.7%     2         0 / 1     0.20
met3        43.3%     55        3 / 0     0
met4        24.0%     19        1 / 1     0
==========  ========  ========  ========  ==============

Repair at global route started from 291 failing endpoints at -2.092 ns and
left six at -1.351 ns (u_sequencer.state[2]), with 13 more hold buffers.
Two other layer adjustments were tried on the C02 tree database before
this stage, with the router alone: 0.45, 0.35, 0.10 and 0.10 on met1 to
met4 left 7,788 overflowing edges, and 0.6, 0.45, 0.2 and 0.15 was stopped
with more, against 90 at the flow's setting.

4. Hold view of the register bus
================================

The setup misses at global route run through chains of delay cells. The
worst one read with the slow corner alone and global route parasitics is
u_sequencer.cmd_ack to u_sequencer.tw_tone[6], at -1.052 ns, through four
dlygate4sd3_1 cells of 1.2 to 1.3 ns each. The same chain feeds
u_regs.cmd_valid and u_regs.command_wait, which are axil_clk registers. With
both corners loaded, as in every flow stage, the divider's flop gets the
slow corner's clock arrival at the fast corner too:

.. code-block:: text

   two corners, fast:  u_clock_div.divider$_DFF_PN0_/CLK  0.443   /Q  1.262   u_mux/X  1.806
   fast alone:         u_clock_div.divider$_DFF_PN0_/CLK  0.178   /Q  0.436   u_mux/X  0.629

The hold slack of each clock pair was read on the global route database
with placement parasitics, with and without the 818 hold buffers of the
flow, once with both corners loaded and once with each corner alone.

====================  ==========  ==========  ==========  ==========
Pair, hold ns         Both, ss    Both, ff    ss alone    ff alone
====================  ==========  ==========  ==========  ==========
core_clk to axil_clk  0.721       -0.947      0.763       0.246
axil_clk to core_clk  -0.421      0.083       0.686       0.099
core_clk to core_clk  0.723       0.201       0.723       0.201
axil_clk to axil_clk  0.219       0.091       0.219       0.091
ddc_clk to ddc_clk    0.377       0.130       0.377       0.130
====================  ==========  ==========  ==========  ==========

The table holds the figures without any hold buffer. With both corners
loaded, the register bus crossings read about 1.1 ns pessimistic in one
direction at each corner, and every flow stage repaired them with delay
cells, which also sat on core_clk paths. One corner at a time, every pair
meets hold with no hold buffer at all. The flow SDC now leaves hold between
core_clk and axil_clk to sign-off, and the ECO stage removes every hold
buffer before it repairs hold again (commit 8f3ebf8). A trial of the ECO's
repair on the global route database with placement parasitics inserted
160 hold buffers in place of 818 and ended at +0.035 ns setup and
+0.100 ns hold.

5. Detailed route
=================

The route stage's detailed router started from the global route above on
12 threads with the stock limit of 64 iterations. Its iterations went as
follows.

==========  ==========  ==========
Iteration   Violations  Minutes
==========  ==========  ==========
0           65,118      15.3
1           47,213      16.2
2           43,577      17.0
3           20,833      25.5
4           11,169      15.3
5           7,017       12.9
6           5,448       about 12
==========  ==========  ==========

Iteration 3 shared the machine with a CI trial on four cores. From
iteration 4 on each iteration removed only a fifth to a third of what was
left, at 12 to 15 minutes each, so the route would not have ended within
the session, and the stage was stopped in iteration 7. The router's report
after iteration 5 shows where the violations lie: 4,612 shorts and 2,386
spacing violations, almost all on met1, gathered in a few boxes of
100 um.

===========================  ==========  =========  ===============  ==============================
Box, lower left corner um    Violations  Cells      Cell density     Logic there
===========================  ==========  =========  ===============  ==============================
(700, 500)                   1,311       968        66%              demodulation lanes
(600, 500)                   321         905        70%              demodulation lanes
(1300, 700)                  1,107       939        68%              coefficient output, notch corner
(1400, 400)                  471         647        45%              street mouth, Gram
(1900, 0)                    419         484        30%              solver, south edge
===========================  ==========  =========  ===============  ==============================

The lanes region and the notch corner are placed at up to 70% local
density, where the router cannot reach every met1 pin, and the street
mouth is where global route left its overflow. The cure belongs to
placement, not to the router's settings. One placement was tried while the
route ran, from this run's floorplan on 3 threads, with one site of padding
on each side of every cell in global and detailed placement. It made the
lanes region denser, not sparser: 51 of its 111 bins above 65% (F03: 44 of
114), a maximum of 81.8% (F03: 77.0%), and legalization moved one cell
1,015 um. Padding is not the cure either, and the lanes region needs a
density limit of its own.

So that this pass could reach sign-off within the session, detailed route
was run again from the same global route with DETAILED_ROUTE_END_ITERATION
= 3 and without antenna repair, both on the command line only, as in F01.

The second route took 77.7 minutes and repeated the first one's counts
exactly (65,118, 47,213, 43,577 and 20,833), as a route at a fixed thread
count should. It ended with 20,833 violations and 585 nets over an antenna
ratio:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20833.
   [INFO ANT-0002] Found 585 net violations.

6. ECO and final stage
======================

The ECO stage was not run on this layout. Its detailed route on a layout
with 20,833 violations starts the router's whole schedule again, which does
not fit the session. The final stage read the routed database through the
density fill stage, which only copies it, and wrote the DEF, the netlist,
the SPEF (OpenRCX) and the merged GDS. Its cell count is given below.

==========================  ==========  ============
Cells                       Count       Area um2
==========================  ==========  ============
Sequential                  6,679       180,064
Combinational, multi-input  41,079      214,658
Inverters                   6,576       25,059
Buffers and repair          5,018       46,206
Clock buffers, inverters    1,681       28,831
Clock gates                 11          248
Taps                        13,927      17,425
==========================  ==========  ============

The 818 hold buffers of section 4 are among the repair buffers. The stage
checks on the final database pass for the flow SDC and both mode SDCs
(every query matches, check_setup clean, supplies connected).

7. Clock trees after routing
============================

The clock report on the final database with the final stage's SPEF at both
corners shows a core_clk trunk far slower than its placement estimate,
while ddc_clk kept its figures.

==========================  ================  ================  ==============
Figure, ss_100C_1v60        Placement         Routed            Limit
==========================  ================  ================  ==============
core_clk insertion, ns      3.67 to 4.47      4.02 to 7.38      3.5
core_clk skew, ns           0.394             2.792             0.6
ddc_clk insertion, ns       3.01 to 3.57      2.95 to 3.92      3.0
ddc_clk skew, ns            0.233             0.626             0.5
core_clk gates, ns          1.21 to 1.58      2.44 to 2.96      1.2 to 1.6
lanes gates, ns             1.28 to 1.48      1.30 to 1.46      1.2 to 1.6
Clock slew, ns              0.466             1.762             1.0
==========================  ================  ================  ==============

The worst slews, 1.76 ns, are at the inputs of clock_core_stem_1,
clock_core_west and clock_gram_2_pad_5, the six sinks of the root buffer's
net (net_clock_core_root). One clkbuf_16 at the south pin drives that net
500 to 600 um north into the street, through the street mouth where global
route left its overflow, on the default rule,
since the tree's non-default rules come off before global route. Sign-off
reads 586 fF on that net at ss, against 177 fF in the placement estimate,
and 2.05 ns through clock_core_west alone. Every
core_clk gate and leaf lies behind this net. The trunk needs a buffer within
about 250 um of the root, and its nets need their own layers and width
before routing, so that the router cannot detour them through the crowded
lower layers.

8. Sign-off
===========

The sign-off command ran once on the final layout with every check and
--record, on 10 cores (about 37 minutes), with the hand-off views and
the own checks beside it. Its verdict was SIGNOFF FAIL: the one failed check was record, which asked to remove the
pending row that had waited for this first recorded run (the row is now
gone), and every other miss was on the pending list.

=============  ========  ==================================================
Check          Verdict   Figure or first miss
=============  ========  ==================================================
lock, design   pass
bench          pass      15 of 15 items, fit_cycles 3,075
coverage       pass      99.3% of lines, 98.8% of branches
mutants        pass      86.7% (26 of 30) and 70.0% (14 of 20), with 10 survivors (below)
gatesim        pass      22 of 22 items, synthesized and final netlists
size           pass      57,111 cells synthesized
structure      pass      7 of 7 items
crossings      pass      9 of 9 items
equiv, rtl     pass      6 of 6 items each
placement      pass      4 of 4 items
macros, grid   pass      11 and 7 items
routing        open      15,914 router violations (7,653 met1 shorts, 5,783
                         met1 spacing)
antenna        open      585 nets, antenna repair left out
power          pass      77.3 mW at tt, of which 48.5 mW in the SRAMs
ir             pass      0.040% (0.73 mV), fed over the met5 pins
corners        pass
parasitics     pass
slack          open      setup -2.240 ns at ss in func (47 endpoints, TNS
                         -27.07 ns); removal -0.063 ns at ss and -0.162 ns
                         at tt; hold -0.066 ns at tt on one endpoint; output
                         hold in shift -0.681 ns at ss
clocks         open      port register skew 1.602 ns on core_clk at ss, scan
                         port skew 1.810 ns in shift; clock slew 266 ps at
                         tt against 150 ps
electrical     open      244 pins over the slew limit at ss (worst
                         wire7232/A 4.06 ns), 53 over capacitance
sdc            pass      23 of 23 items
constrained    pass      19 of 19 items
exceptions     pass      3 of 3 items
goals          pass      fit_cycles 3,075 against 4,400
record         fail      nothing failed under the pending row that waited
                         for the first recorded run; 14 figures written to
                         runs/signoff.csv
lvs            open      684 shorts, VDD with VSS among them, at the
                         router's met1 shorts; 10 of 11 items pass
drc            open      12 of the 15 checked rules broken, 5,118 markers
                         (m1.2 spacing 4,039, m2.2 735), at the router's
                         violations
=============  ========  ==================================================

Hold between registers is met at ss and ff in both modes, with the 818
delay cells in place. The worst setup path runs from u_gram.channel[2]
to u_gram.operand_a_imag[16], and its data path is short: the launching
register takes its clock at 7.52 ns behind the Gram gate's first copy
(gate clock at 3.65 ns), the capturing one at 5.65 ns behind the third
copy. The 1.87 ns between them is the routed trunk's skew of section 7. The removal misses are the ddc reset's
synchronized copy into u_table_write.xw_addr, and the output hold misses
are scan_out and s_axis_tready in shift. There the port's hold is
referred to a core_clk register, which the slow trunk reaches at 5.29 ns
(2.05 ns in clock_core_west alone), while the ddc_clk lane registers that
launch scan_out[4] take their clock at 3.16 ns. The output hold misses
come from the same root net as the clock figures of section 7.

The mutant draw of this run left these survivors, which the bench does
not yet catch. Each needs a better test.

=========  =========  ========================================================
Mutant     Set        Change
=========  =========  ========================================================
8          all        u_result_fifo write synchronizer stage 2 never reset
10         all        u_solver.u_mac.acc_b[7] inverted
19         all        ddc_rst_n_x stuck at 0 in lanes_gate_enable
28         all        solver hazard address compare inverted
93         control    u_sequencer.lanes_on held after abort
95         control    solver flush condition stuck at 1
99         control    u_solver.stage_issue never reset
100        control    ~dwell_ack_sync stuck at 1 in u_sequencer.tw_start
104        control    u_solver.chan_done never reset
110        control    solver tap_i_ready destination compare stuck at 1
=========  =========  ========================================================

9. Own checks
=============

The project's checks ran on the final netlist and layout.

==================================  ========  ===================================
Check                               Verdict   Figure
==================================  ========  ===================================
Gated flops                         pass      6,050 of 6,679 flops, 90.6%
Four-state reset simulation         pass      RTL and final netlist
Scan shift through all 8 chains     pass      1,053, 1,053, 1,053, 1,053, 767,
                                              767, 765 and 167 flops
Floorplan and scan check            fail      utilization 47.9% (pending row
                                              added), every other item passes
Clock report, both modes, ss and    fail      section 7
ff, final SPEF
Each check on its bad input         fails     as expected
==================================  ========  ===================================

The hand-off views were written from this layout for the first time: GDS,
LEF, netlist, both mode SDCs and a Liberty view for each mode at ss, ff and
tt, each view in an OpenROAD session of its own (38 to 64 s each). The
SPEF of each corner is a copy of the final stage's one extraction.

10. Outline
===========

The routed standard-cell area is 512,492 um2 with taps (the floorplan
check's count), 47.9% of the L less its macros. At 45% this cell area
gives an L core of 2.849 mm2, a core box of 2,151.7 x 1,655.2 um and, with
the 10 um margin, a die box of 2,171.7 x 1,675.2 um, 3.638 mm2.

11. Not run
===========

The ECO stage did not run on this layout (section 6), so the flow SDC and
ECO fixes of section 4 are not in these figures. The stock detailed route
was stopped (section 5).
