.. ===========================================================================
.. E09_eco_relief_on_f09.rst    ECO stage with delay relief and clock slews on F09
.. ===========================================================================

===================================================
E09 ECO Stage with Delay Relief on F09's Route
===================================================

Run F09 filled 44.9% of the L but missed setup by 0.161 ns behind a delay
cell that the global route stage had put in against a detoured clock, and
its clkbuf_1 leaf balance pads put 338 clock-tree pins over the SDC's
clock-path limit at ss (record F09). Run E09 ran the ECO stage of commit
882e414 on F09's route database (5_route.odb of build/s02, copied to
build/e09) on 8 threads, then the final stage, the sign-off command with
--record (build/signoff_e09), the own checks (build/checks_e09) and the
hand-off views (build/handoff_e09), all from the checkout of 882e414 with
this record's edits to records only.

1. What the main pass adds
==========================

Two steps run in the main pass before repair_design, each found by a probe
session with the main pass's load (6_1_fill.odb of F09's last pass, the
flow SDC, both corners, the pass's SPEF):

- Clock slews (commit 882e414): the driver of each clock net whose worst
  pin slew at the slow corner is over CAL_ECO_CLOCK_SLEW (0.20 ns) gets the
  first cell after its own in clkbuf_1, clkbuf_2, clkbuf_4 that brings the
  net within it. The probe on F09's ECO result found 298 nets over, 287
  of them behind clkbuf_1 pads, which clkbuf_2 brought from 0.21 to 0.26
  ns down to 0.10 to 0.13 ns; the 11 others have clkbuf_16 or clkinv_16
  drivers.
- Delay relief (commit 86ed760): a delay cell (dlygate4sd3_1, sd2_1,
  sd1_1) on a path under the setup margin gets the shortest cell of that
  list, or buf_1, whose hold slack through it stays at 0.10 ns or more with
  both corners loaded. The probe found one such cell, hold10478 behind
  u_solver.item[0], which the global route stage put in against
  net_clock_solver_1_3 (1,187 um of guides for 182 um of pins): as buf_1
  the worst setup went from -0.161 to +0.167 ns and the hold slack through
  it from 0.829 to 0.524 ns.

2. ECO stage
============

====================================  ==============================================
Pass                                  Result (the pass's own lines)
====================================  ==============================================
Clock: 6 detoured clock nets          as F09 (setup -0.604 ns after its route)
Main: 287 pads to clkbuf_2, 11        repair's estimate +0.185 ns; after its route
clock nets left, hold10478 to buf_1,  (606 nets) setup +0.094 ns at ss, hold
4 detoured signal nets, 302 new or    -0.815 ns at ss and -0.316 ns at ff with the
resized cells                         flow SDC
Hold (fast, func SDC): 8 cells, 16    hold +0.035 ns at ff; on its route, with both
nets                                  corners and the flow SDC, +0.259 ns at ss
====================================  ==============================================

The stage took 67 minutes (F09: 80). The main pass's route left hold
misses of 0.815 ns at ss, on the sinks of a pad net that the route of the
resized pads took round (section 4); the hold pass's eight cells mended
them at every corner, as sign-off reads below.

3. Sign-off
===========

SIGNOFF PASS, 29 groups pass (frozen, rebuilt, levels, faults and record
not applicable; record because --record wrote runs/signoff.csv).

==================================  =============================================
Figure                              E09 (sign-off, build/signoff_e09)
==================================  =============================================
Setup, worst                        +0.094 ns at ss in func, u_target.u_macro
                                    dout1[19] to u_target.rdata1[19]
Hold, worst                         +0.035 ns at ff in both modes,
                                    u_solver.stage_operand[25] to hold_a_re[26];
                                    +0.059 ns at tt, u_solver_store.rdata1[20] to
                                    u_solver.hold_b_im[20]
Port register skew, func, ss        core_clk 0.435 ns (0.5), ddc_clk 0.164 ns,
                                    axil_clk 0.188 ns
Clock-pin slew at tt                119.4 ps (150)
Power at the workload, tt           81.95 mW
Static IR drop                      0.041% (VSS), 0.036% (VDD)
Cell area (sign-off)                503,820 um2
Wire                                2,683,500 um
==================================  =============================================

4. Own checks
=============

The floorplan and scan check passes: utilization 44.9% (522,859 um2 with
taps and diodes, L core less macros), under the 45% target. Gated flops,
the reset simulation, scan shift and axil phase pass, and every check
fails on its bad input. make handoff exits 2 as on E08 and F09 (144 port
paths within 0.005 ns, 24 register bus rows not comparable).

The clock report fails (func, hand-off SPEF of each corner):

==================================  ===============  ===============  ===============
Clock report, func, ss              E08              F09              E09
==================================  ===============  ===============  ===============
core_clk with axil_clk flops        3.026-4.146 ns   3.053-4.569 ns   3.053-5.336 ns
core_clk skew                       0.763 ns         1.138 ns         1.868 ns
solver region latest                4.146 ns         4.569 ns         5.336 ns
ddc_clk                             2.450-3.077 ns   2.461-3.041 ns   2.463-3.041 ns
Gate copies                         1.150-1.578 ns   1.158-1.553 ns   1.158-1.555 ns
Clock-tree pins over 0.22 ns, ss    19               338              26
worst                               0.389 ns         0.668 ns         0.989 ns
Pins over at tt / ff                1 / 0            1 / 1            3 / 3
==================================  ===============  ===============  ===============

The pads' slews are mended, but two nets now set the tree's worst:

- net_clock_leaf_119_pad_6778234, between two pads of leaf_119 whose
  cells stand 27 um apart (the second moved 18.9 um when it became
  clkbuf_2), was routed again with 228 um of wire on 331 um of guides, at
  x = 1,934 to 1,961 um just above the solver store's north face. Its
  clkbuf_1 driver gives it 0.989 ns of slew at ss, and the leaf's sinks,
  u_solver.hold_b_im[20] among them, are the tree's latest at 5.336 ns.
- net_clock_solver_5_spot_1: its clkinv_16 driver at (1,925, 57) in the
  south edge channel drives clock_solver_5_1 at y = 27 and clock_solver_5_2
  at y = 473, north of the solver store, so the net runs round the store
  (1,635 um of guides): 0.669 ns at clock_solver_5_2/A. The tree stage
  groups the solver copy's sinks by distance alone and puts its spot
  between the two rows across the macro.

5. What follows
===============

- E09 meets utilization and sign-off, and is worse than E08 on the clock
  tree's insertion and skew. Neither meets the clock targets.
- At the tree stage: pad cells chosen by their load and slew, so that the
  ECO stage need not resize and move them, and gate copy groups cut where
  a macro lies between their sinks. Both need a new detailed route.
- At the ECO stage: a clock net routed again is checked for detours on its
  wires, not only its guides, before the stage ends.

6. Not checked
==============

- The ECO stage was run once; the main pass's clock step was not run a
  second time on its own routes.
- The hold misses after the main pass's route were read from the pass's
  lines only; their paths were not reported before the hold pass mended
  them.
