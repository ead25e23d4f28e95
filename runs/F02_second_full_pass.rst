.. ===========================================================================
.. F02_second_full_pass.rst    second pass at the 45% outline
.. ===========================================================================

==========================================
F02 Second Full Pass at the 45% Outline
==========================================

The run takes the fourth memory arrangement at the specification's 45%
outline, with every memory top edge on the global router's tiles (record
A03), through the flow from synthesis. It uses the planned trees of record
C01 and 8 threads for every stage. Three faults of the flow were found on
the way, each of which stopped or misled an earlier attempt of this run, and
each is fixed in the commit that the run comes from.

1. Faults found
===============

Scan replacement dropped the crossing exceptions' pins.
scan_replace.tcl creates each scan flop anew. The exceptions that name flop
pins (the set_max_delay and hold false paths of the ddc_clk and core_clk
crossings) lost those pins, and OpenSTA kept them with no -to list. The
floorplan stage then wrote these lines into every later stage's SDC:

.. code-block:: text

   set_max_delay -ignore_clock_latency -from [get_clocks {core_clk}] 12.0000
   set_max_delay -ignore_clock_latency -from [get_clocks {ddc_clk}] 12.0000
   set_false_path -hold -from [get_clocks {core_clk}]
   set_false_path -hold -from [get_clocks {ddc_clk}]

Every path from either clock was bounded to 12 ns without clock latency and
had no hold check. Run F01 was built the same way. The script now removes
the broadened exceptions and reads the flow SDC again after the replacement.

Mode pins were timed across the asynchronous clocks.
With the exceptions restored, scan_en's ddc_clk input delay was timed into
core_clk SCE pins, which read -7.8 ns at placement (7,422 failing
endpoints). Two false paths through the mode pins remove the pairs across
the clocks.

Clock nets kept the tree builder's non-default rule.
After the trees, global route left overflow after its 30 iterations, then
dropped the rule of one clock net (GRT-0273) and started 30 more, one net at
a time. The rules are now removed before global route.

Two smaller faults stopped the tree stage: pads removed through the
database left invalid parasitics, so the next insert_buffer stopped with
EST-0104 (a parasitics estimate now follows each removal), and the new cells
were not joined to the supplies, which the stage check reported as 9,404
unconnected supply pins (post_cts.tcl now ends with global_connect).

2. Placement
============

The tap link's data pins moved to the notch's south inner edge in this run
(the handshake and address stay on its west inner edge), because the nets
to the west inner edge had crowded the notch corner in the first attempt's
global route. The placed cells take 463,815 um2, 43.3% of the L less its
macros (floorplan check), and placement repair ended at +0.030 ns with
ideal clocks. The lanes region is denser than the plan allows: 44 of its
114 bins of 50 um lie above 65% local density, with a mean of 58.8% and a
maximum of 77.0%, at a placement density of 0.60.

3. Clock trees
==============

clock_trunks.tcl placed 10 trunk buffers, split the Gram gate into four
copies, the solver gate into two and the lanes gate into three, and handed
124 nets to the tree builder. The clock report at ss_100C_1v60 with
placement parasitics gives the figures below, against the specification's
limits.

==========================  ================  ==========  ==============
Region                      Insertion ns      Skew ns     Limit ns
==========================  ================  ==========  ==============
core_clk and axil_clk       3.83 to 4.62      0.370       3.5 and 0.6
ddc_clk                     3.13 to 3.69      0.218       3.0 and 0.5
Gate clocks, early to late  1.29 to 1.67      --          1.2 to 1.6
Clock slew                  0.596 at most     --          1.0
==========================  ================  ==========  ==============

Skew and clock slew meet their limits. Insertion misses by 1.1 ns on
core_clk and 0.7 ns on ddc_clk, because every leaf is padded up to its
tree's latest leaf (4.44 ns for core_clk and 3.60 ns for ddc_clk after the
builder). The latest sink is u_xfer3.rdata1[24] at 4.62 ns, and the gate
copies reach far: the table gate's farthest sink lies 1,281 um from it and
the Gram copies' up to 1,132 um. Six of the eleven gate copies arrive up to
73 ps after 1.6 ns late. Repair after the trees left setup at
-0.443 ns on one endpoint (u_xfer3.rdata1[21]), and 64 hold misses, every
one of them scan_en at an SCE pin (-0.77 ns at worst), which both timed
modes hold by case analysis. The flow SDC now drops that hold (commit
995c9ca), after this run.

4. Global route
===============

With the clock nets' non-default rules removed, global route ended after
30 iterations with 98 overflowing edges in 13 tiles, 11 of them in the
street's mouth (x = 1,400 to 1,700 um, y = 400 to 500 um), where the
register bus fans out from its south pins into the band. The notch corner,
which had held 82 of the 223 congested tiles of the first attempt, is
clear.

==========  ========  ========  ========  ==============
Layer       Usage     Overflow  Max H/V   Adjustment
==========  ========  ========  ========  ==============
met1        51.9%     2         1 / 0     0.25
met2        51.8%     7         0 / 1     0.20
met3        43.3%     62        2 / 0     0
met4        23.8%     27        1 / 2     0
==========  ========  ========  ========  ==============

Repair at global route took setup from 418 failing endpoints to one, at
-0.086 ns (u_solver.stage_issue[14]), and hold repair spent 13 minutes on
the SCE pins without reaching them (-0.414 ns left). Antenna repair then
inserted 181 diodes (606 violations down to 15), and the stage stopped at
its parasitics estimate:

.. code-block:: text

   [INFO GRT-0015] Inserted 181 diodes.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

No database was written. Antenna repair went back to the routed stage
(commit 7047558), and global route was run again from the same trees, with
the same overflow and the same repair results. Its database holds 61,055
cells and 13,927 taps, 512,620 um2 in all.

5. Detailed route
=================

The detailed router started from the global route above on 8 threads,
with antenna repair after it. Its first iterations went as follows, next to
F01's at the 34% outline.

==========  ======================  ==========  ======================
Iteration   F02 violations (45%)    Minutes     F01 violations (34%)
==========  ======================  ==========  ======================
0           66,222                  23.6        49,955
1           47,971                  26.1        35,371
2           45,147                  25.9        32,479
==========  ======================  ==========  ======================

At iteration 0, 34,063 of the violations are met1 shorts and 8,482 met1
spacing, as in F01, where 87% of the violations left after four
iterations were on met1. The run was stopped in its fourth iteration, so no
routed database of F02 exists. At this pace the full route needs about
three hours on 8 threads.

6. Not run
==========

The ECO stage, the final stage, the sign-off command and the own checks
on the final layout were not run on F02, so the sign-off figures of the
README are still those of F01. The trees of C02 (trunk buffers 600 um
apart) and the flow SDC's hold exception on the mode pins came after this
run's tree stage and are not in it.
