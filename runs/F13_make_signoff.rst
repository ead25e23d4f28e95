.. ===========================================================================
.. F13_make_signoff.rst    thirteenth full pass: make signoff of run F12's commits
.. ===========================================================================

==========================================
F13 Make Signoff of Run F12's Commits
==========================================

Run F13 is ``make signoff`` of commit d8f8c70 in a clean clone of the
repository (its own build folder) with an empty HOME and no other
environment than PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE, at the
flow's own thread count (NUM_CORES = 12). Commit d8f8c70 holds the RTL of
324b0da and the ECO stage of 11a1534, from which run F12 was built.

1. Stages
=========

The table compares each stage's database with F12's (the first 20 hex
digits of its SHA-1 sum, as the flow's log prints them).

=====================================  =====  ============================
Stage                                  Ended  Database against F12's
=====================================  =====  ============================
Synthesis                              04:21  1_synth.odb equal
Floorplan and placement                04:32  2_floorplan.odb, 3_place.odb
                                              equal
Tree stage                             04:43  4_cts.odb equal
Global route                           04:51  5_1_grt.odb differs
Detailed route and antenna rounds      06:06  5_route.odb equal
ECO stage (clock, main, hold)          06:17  --
Final stage and GDS                    06:18  6_final.odb equal
=====================================  =====  ============================

The global route database differs while the routed one is equal; the
difference was not looked into. The stages took 1 h 58 min from the start
at 04:20 (UTC, 2026-12-29).

2. Sign-off and own checks
==========================

``make signoff`` ended at 06:47 after 8,867 s with exit 2.

=====================================  ==================================================
Part                                   Outcome
=====================================  ==================================================
Sign-off command                       SIGNOFF PASS, 29 groups (lock not applicable in
                                       the clone), record group passed against
                                       runs/signoff.csv of F12
make handoff                           every view written; the comparison cannot run on
                                       the 24 register bus rows of the func views (144
                                       rows within 0.05 ns)
Own checks (make checks)               gated flops, reset simulation, scan shift and
                                       axil phase pass; the clock report fails with
                                       F12's figures (core_clk 3.857 ns, ddc_clk
                                       3.091 ns, table write copy 1.143 ns, 4 clock-tree
                                       pins at 0.230 to 0.232 ns at ss)
Own checks on bad inputs               each fails as expected
Floorplan and scan check               passes, utilization 44.6% (518,983 um2)
=====================================  ==================================================

F13 shows that the committed files rebuild F12's final database exactly.
