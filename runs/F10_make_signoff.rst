.. ===========================================================================
.. F10_make_signoff.rst    tenth full pass: make signoff from a clean clone
.. ===========================================================================

==========================================
F10 Make Signoff from a Clean Clone
==========================================

Run F10 is ``make signoff`` of commit 882e414 in a clean clone of the
repository (/var/cache/mk_clean, its own build folder) with an empty HOME
and no other environment than PATH, PDK_ROOT, PDK, FLOW_HOME and
PYTHON_EXE, at the flow's own thread count (NUM_CORES = 12).

1. Stages
=========

=====================================  =====================  =====================
Stage                                  Ended                  Same as
=====================================  =====================  =====================
Synthesis                              01:45                  F07 to F09: the same
                                                              netlist (1_2_yosys.v,
                                                              one MD5 sum)
Floorplan and placement                01:59                  --
Tree stage                             02:08                  --
Global route                           02:30                  F09 (S02): 3,592,643
                                                              um, overflow 29
Detailed route and antenna rounds      03:56                  F09: 2,688,122 um,
                                                              458,576 vias
ECO stage (clock, main, hold)          04:55                  E09: its report equal
                                                              line for line
Final stage and GDS                    04:58                  E09: SPEF equal but
                                                              for the date line,
                                                              GDS of the same size,
                                                              2,892 bytes of
                                                              timestamps differ
=====================================  =====================  =====================

The stages took 3 h 16 min from the start at 01:42 (UTC, 2026-12-28) on
a machine shared with other runs. The tree stage and the global route
stage ran on 12 threads here and on 6 in S02, the detailed route on 12
here and on 7 in F09, the ECO stage on 12 here and on 8 in E09, with the
same results.

2. Sign-off and own checks
==========================

The first target's sign-off run compared its figures with runs/signoff.csv
of commit 882e414, which holds release 1.0's (run E08), and was stopped
before it ended. ``make signoff`` of the release commit (2ec41f9) in the
same clone, with the same environment, found every stage built (the flow
rewrote only the placed DEF and ran the stage checks again) and ended in
3,876 s with exit 2:

=====================================  ==================================================
Part                                   Outcome
=====================================  ==================================================
Sign-off command                       SIGNOFF PASS, 29 groups (lock not applicable in
                                       the clone, which has no locked folder beside it);
                                       figures equal to E09's: setup +0.09446 ns, hold
                                       +0.035075 ns, power 81.95 mW, record group passed
Own checks (make checks)               gated flops 90.4%, reset simulation, scan shift
                                       and axil phase pass; the clock report fails
Own checks on bad inputs               each fails as expected
Floorplan and scan check               passes, utilization 44.9% (522,859 um2)
make handoff                           every view written; the comparison fails on the
                                       24 register bus rows of the func views (144 rows
                                       within 0.005 ns)
=====================================  ==================================================

The target ran the clock report before ``make handoff``, with no SPEF, so
the report read the placement estimate: core_clk 3.164 to 3.974 ns with
0.453 ns of skew at ss in func, where the hand-off SPEF of the same layout
gives 3.053 to 5.336 ns and 1.868 ns (record E09). Commit 5b28c10 writes
the views first and gives the clock report their SPEF; ``make checks``
with that SPEF in the same clone at that commit gives the figures in
section 3.

3. Clock report on the hand-off SPEF
====================================

``make checks`` of commit 5b28c10 in the clone, with the hand-off SPEF of
each corner (342 s, exit 2 on the clock report alone), gives E09's
figures: core_clk with the axil_clk flops 3.053 to 5.336 ns with 1.868 ns
of skew at ss in func, ddc_clk 2.463 to 3.041 ns with 0.304 ns, and 26
clock-tree pins over 0.220 ns at ss (worst 0.989 ns at
clock_leaf_119_pad_6788240/A); gated flops, the reset simulation and scan
shift pass.

4. Not checked
==============

- ``make signoff`` of commit 5b28c10 was not run whole; its change moves
  the hand-off views ahead of the own checks and passes their SPEF, and
  only ``make checks`` with that SPEF was run.
- The clone's lock group is not applicable there, since the locked folder
  is not beside the clone; the working tree's sign-off runs (records E09)
  passed it.
