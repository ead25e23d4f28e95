.. ===========================================================================
.. F14_lanes_band_and_copies.rst    full pass with the lanes band and copies
.. ===========================================================================

==============================================
F14 Full Pass with the Lanes Band and Copies
==============================================

Run F14 is ``make signoff`` of commit 3b89960 in a clean clone of the
repository with an empty HOME, at the flow's own thread count
(NUM_CORES = 12). It asks whether three figures that run F12 missed, and
that release 1.1 missed by less, come to their targets in a new layout of
the same RTL: the lanes region's local density at placement, the ddc_clk
insertion delay and the table write gate copy's clock arrival. Commit
3b89960 sets the lanes band to 90% of its sites for global placement
(study P08), lanes gate copies of 150 flops and the gate pad trim with
clkdlybuf4s15_1 (study S06). Everything else is F12's.

1. Stages
=========

=====================================  =====  ======================================
Stage                                  Ended  Figures
=====================================  =====  ======================================
Synthesis                              15:22  F12's netlist
Floorplan and placement                15:30  3_place.odb equal to study P08's trial
                                              pB; lanes bins over 65% 4 of 128,
                                              72.9% at most (F12: 20 of 129, 78.8%)
Tree stage                             15:41  core_clk leaves balanced to 3.756 ns
                                              (F12: 3.721), ddc_clk to 2.780 ns
                                              (3.034); 15 lanes copies; five copies
                                              trimmed (table_5 1.370 to 1.504 ns)
Global route                           15:55  28 overflowing edges after 30 extra
                                              iterations (F12: none after 13);
                                              3,581,776 um; 54 hold buffers
Detailed route and antenna rounds      17:20  28,667 violations after the first
                                              iteration, 0 at the end; 2,683,216 um,
                                              454,159 vias
ECO stage (clock, main, hold)          17:43  setup -0.045 to +0.106 ns at ss, hold
                                              +0.018 to +0.040 ns at ff; 24 new or
                                              resized cells
=====================================  =====  ======================================

The stages ran from 15:20 (UTC, 2026-12-29) on a machine shared with the
trials of studies P08 and S06 and with a CI run. The main pass of the ECO
stage found one leaf pad net (clock_leaf_122_pad_5958125) at 0.803 ns of
slew on its extracted route and made its driver a clkbuf_4 (0.219 ns).

2. Clock trees
==============

The clock report (scripts/clock_report.py) of ``make signoff`` ran on the
final database with the hand-off SPEF of each corner. The table compares
its functional mode at ss with F12's. A run of the report on the ECO
stage's last slow-corner SPEF, before the hand-off, gave the same
figures. In shift mode core_clk reaches 3.055 to 4.118 ns, with 0.705 ns
of skew.

=====================================  ======================  ======================
Figure at ss, func                     F12                     F14
=====================================  ======================  ======================
core_clk with axil_clk                 3.010 to 3.857 ns,      3.086 to 4.118 ns,
                                       skew 0.504              skew 0.673
Sinks over 3.857 ns                    --                      63 (Gram 25, solver 24,
                                                               sequencer 7, others 7)
ddc_clk                                2.480 to 3.091 ns,      2.249 to 2.812 ns,
                                       skew 0.333              skew 0.311
Gate copies                            1.143 to 1.563 ns       1.268 to 1.611 ns
Clock pins over 0.220 ns               4 (0.232 ns at most)    14 (0.225 ns at most)
=====================================  ======================  ======================

The lanes band and the smaller lanes copies bring the ddc_clk tree under
its limit, and the trim lifts every table write copy into the window at
its early end (1.282 ns at least). The core_clk tree is worse than F12's
in every respect that the target table lists. Its estimate balanced the
leaves to 3.756 ns, with the latest leaves below the solver copy u_cell_3
(204 sinks, 297 um to the farthest, leaf inputs at 3.29 to 3.44 ns) and
the Gram copy of xfer3's read registers (3.415 ns), and the routed tree
then put 63 sinks past F12's latest (3.857 ns), to 4.118 ns in the
solver (on the ECO stage's SPEF). Seven gate
copies on the band trunk, none of them trimmed, came 0.006 to 0.011 ns
past 1.6 ns. The pins over the slew limit lie on the ddc_clk west trunk
piece, which now carries more lanes copies, and on the divided clock's
mux input.

3. Outcome
==========

F14 does not replace F12. The lanes band, the lanes copies of 150 flops
and the trim stay in the flow as settings, and the defaults are F12's
again (CAL_LANES_SITES = 100, lanes copies of 300 flops, no trim cell), so
that ``make signoff`` rebuilds the delivered layout. With those defaults
the floorplan and placement stages and the tree stage rebuild F12's
3_place.odb and 4_cts.odb bit for bit (trials v1 and v2, 12 threads). A layout that keeps
F12's core_clk tree needs the solver and Gram copies at the notch corner
to reach their leaves as F12's did on the denser placement that the band
blockage gives the east side.

4. Sign-off
===========

The sign-off run of ``make signoff`` in the clone compared F14's figures
with runs/signoff.csv of F12 and failed on that record alone:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 1962, recorded as 1956 (within 0.02)
   figures: bench_fit_cycles=3075 synth_cells=57202 die_area_um2=3.6719e+06
   core_area_um2=3.5908e+06 cell_area_um2=5.0235e+05 wire_length_um=2.6755e+06
   power_mw=81.47 period_ns=12 setup_slack_ns=0.10015 hold_slack_ns=0.032008
   timed_endpoints=29388 exceptions=16 excepted_endpoints=1962 max_delays_ns=12
   SIGNOFF FAIL cal_engine (not signed off): 28 passed; failed: record; not
   applicable: lock, frozen, rebuilt, levels, faults

Every other group passed: setup +0.100 ns at ss, hold +0.032 ns at ff,
81.47 mW, routing, antennas, DRC and LVS. A run with ``--record`` was
started beside it and stopped, since F14 does not become the delivered
layout.

5. Own checks and hand-off
==========================

``make signoff`` ended at 18:27 after 11,207 s with exit 2. ``make
handoff`` wrote every view and passed the LEF check; its comparison
cannot run on the 24 register bus rows of the func views, as on F12
(144 rows within 0.05 ns). On the final layout the gated-flop check
(6,050 of 6,699 flops behind a gate, 15 lanes copies), the reset
simulation on the RTL and the final netlist, and the scan shift pass,
and the floorplan check passes at 44.8% utilization (521,388 um2). The
clock report fails as in section 2, and each own check fails on its bad
input.

6. Not checked
==============

``make checks`` stopped at the clock report, so the axil_clk phase check
and the handover check did not run on F14's final layout. The trials of
studies P08 and S06, a CI run and the stopped ``--record`` run shared the
machine with F14.
