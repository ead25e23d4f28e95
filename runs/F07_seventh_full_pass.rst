.. ===========================================================================
.. F07_seventh_full_pass.rst    seventh full pass: axil_phase RTL, new trees
.. ===========================================================================

==========================================
F07 Seventh Full Pass
==========================================

Run F07 is the first full pass of the RTL with the bus clock phase input
axil_phase (commit 176e805 and later). It ran every stage from synthesis in
build/flow with the flow of commit a83f684, on 12 threads up to placement,
8 for the tree stage, 13 for global and detailed route. Against F06 it
carries the outline growth of 1.305 (1.28 before), the ddc_clk pin below the
channel between xfer0 and xfer1, the inverter-pair trunks with the gate
copies on the trunk (study C05), repair margins of 50% slew and 30%
capacitance before and after global route (25% and 20% before), and an
antenna repair at global route that may leave congestion. The final stage
read the route stage's database (ECO = 0).

1. Synthesis and placement
==========================

Synthesis, floorplan and placement took 17 minutes. The outline is
2,180.86 x 1,683.68 um (3.672 mm2 of the 3.680 mm2 goal) for a synthesized
area of 384,163 um2. Placement reached 40.0% of the L (465,405 um2) and
setup of +0.001 ns with ideal clocks after its repair. The trial report on
the placement counts 14 of the 123 bins where lanes flops are the majority
above 65% local density, 77.4% at most.

2. Tree stage and global route
==============================

The tree stage is that of study C05 (17 minutes): core_clk 2.82 to
3.40 ns, ddc_clk 2.71 to 3.30 ns, gates 1.216 to 1.600 ns, worst clock-path
slew 0.208 ns with placement parasitics. Its repair left setup at
-0.621 ns on three u_xfer3.rdata1 endpoints and put in 230 hold buffers.

Global route failed twice before it ran through. The first route left 32
overflowing edges after 30 extra iterations, and the antenna repair's own
incremental route then stopped the stage:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    post_global_route: antenna repair ended with: GRT-0232
    [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

Catching the error was not enough, because the failed incremental route
drops the whole global route. The repair now runs with -allow_congestion,
and the third attempt took 23 minutes. Before routing, 349 memory inputs
got a buffer outside their macro face, and repair with the 50% margin
resized 1,046 cells and put in 182 buffers. Repair at the global route
estimate met setup (+0.018 ns) and hold. The antenna repair found 870
violations, put in 230 jumpers and 2,824 diodes, and left 5 nets.

3. Detailed route and final stage
=================================

The stock detailed route reached no violation after 14 iterations, and
two antenna rounds (93 and 1 diodes) routed clean again, in 1 hour 27
minutes on 13 threads (F06: 2 hours 5 minutes):

::

    35571 17260 15929 3961 789 347 253 192 125 120 51 22 22 0
    3872 726 610 28 23 0
    123 11 6 2 0

The final stage and the GDS took 3 minutes. The final layout holds
528,227 um2 of standard cells with taps and 4,748 diodes, 45.4% of the L.
Against F06 the clock cells grew by 3,797 um2 (2,298 cells), the logic by
7,753 um2 (the 50% slew margin and the axil_phase RTL), the taps by
567 um2 and the hold buffers by 656 um2, and the diodes fell by 603 um2.

4. Sign-off
===========

The sign-off command ran once on the whole layout with ``--record`` on 8
cores, and once with ``--release`` into build/signoff_release on 5 cores,
side by side. The lines of the groups that miss:

::

    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 30 pins over; worst input_u_target_u_macro_din0_13_9240/A 4.438 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst place7070/X 720.2 fF (at most 495.3)
    OPEN  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.36664 ns (at least 0), u_xfer3.u_macro/dout1[29] to
            u_xfer3.rdata1[29]$_DFFE_PP_/D; 4 of 13808 endpoints miss, by 0.5886 ns in all

The slew misses lie on a handful of long nets: the input net of the
u_target din0[13] input buffer, which carries 11 diodes, the net of
u_regs.tgt_wmask[1], and four place and input buffers. The setup miss is
the half-cycle read of xfer3's port 1, whose read registers the placement
put in the east leg beside the Gram unit, about 1.5 mm from the macro.
Hold is met in both modes at every corner, and routing, antennas, clocks
(register clock-pin slew at tt, port register skew), crossings, structure,
equivalence, bench, gate-level simulation, mutants, coverage, power
(82.32 mW at tt), IR drop (0.041%), DRC (no marker) and LVS pass. The
verdict is SIGNOFF OPEN: 27 groups pass, and slack and electrical miss
under their pending rows. The release run gives SIGNOFF FAIL: 28 groups pass (the record group
among them), and it refuses slack and electrical, which release bars do
not allow to stand open.

5. Own checks and hand-off
==========================

The stage checks of the final database pass in the flow, func and shift
SDCs. The floorplan and scan check passes but for utilization, 45.4%,
which stands open on the pending list. Gated flops, the four-state reset
simulation on the RTL and the final netlist and the scan shift through all
8 chains pass. The clock report on the hand-off SPEF of each corner, at ss
in func:

::

    core_clk+axil_clk   4406    3.579    2.725    0.540
    ddc_clk             2299    3.831    2.756    0.748
      lanes             2116    3.412    2.756    0.349
      none               183    3.831    2.846    0.652
    gate table            10    1.567    1.262    0.305  core_clk
    gate gram             26    1.632    1.257    0.375  core_clk
    gate solver           21    1.610    1.249    0.362  core_clk
    gate coef              1    1.428    1.292    0.136  core_clk
    gate lanes             8    1.589    1.270    0.319  ddc_clk
    clock slew         10935    0.379     0.22           clock_ddc_3_route_1_pre/A
    FAIL func ss_100C_1v60: clock slew over the limit at 32 more pins

The latest ddc_clk sinks are the 62 ungated ones (the NCO's phase
registers among them) behind tap clock_ddc_3, whose route from the band
line's east end to the street took 0.38 ns of slew once routed. The
core_clk sinks reach 3.58 ns at u_target.rdata1, 0.08 ns over the limit.
``make handoff`` wrote every view in 12 minutes; scripts/check_lef.py
passes on the LEF (330 ports as pins) and fails on its cut copy, and the
comparison of the views agrees with the block within 0.005 ns on 144 rows
and cannot compare the 24 register bus rows of the func views, so the
target fails.

The table compares F07 with F06 on the routed layouts.

==================================  ======================  ======================
Figure                              F06                     F07
==================================  ======================  ======================
core_clk insertion, ns              3.09 to 4.10            2.73 to 3.58
core_clk skew, ns                   0.646                   0.540
ddc_clk insertion, ns               2.63 to 3.22            2.76 to 3.83
ddc_clk skew, ns                    0.303                   0.748
Gate clock arrival, ns              1.18 to 1.76            1.249 to 1.632
Clock-path slew at ss, worst, ns    0.743 (236 over)        0.379 (42 over)
Setup at ss, ns                     -0.411 on 9             -0.367 on 4
Slew and capacitance misses         211 and 15              30 and 4
Antenna nets                        0                       0
Utilization                         45.5%                   45.4%
Detailed route                      2 h 5 min               1 h 27 min
==================================  ======================  ======================

The F06 clock figures use the final stage's SPEF at both corners, and
F07's the hand-off SPEF of each corner, which reads F06 slightly later
(record of the hand-off trial in the integration notes).

6. Open
=======

ddc_clk misses insertion and skew because of one ungated tap's route, and
the lanes copies' two pads (study C05). core_clk misses insertion by
0.08 ns and two gates' latest copies miss the window by up to 0.03 ns. 42
clock pins are over the slew limit on routed detours that placement
parasitics do not see. Setup misses on the xfer3 read registers placed
far from the macro, and the electrical misses are on a few long nets,
which the ECO stage's repair would take but which its reroutes detour
(record E02). Utilization is 0.4 points over.
