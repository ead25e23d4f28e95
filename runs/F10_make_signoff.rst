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

2. Sign-off
===========

The target's sign-off run compared its figures with runs/signoff.csv of
commit 882e414, which holds release 1.0's (run E08), and was stopped
before it ended. The release commit carries E09's figures in that file;
``make signoff`` of the release commit in the same clone finds every stage
built and runs the sign-off command, the own checks and the hand-off
views on F10's layout. Its outcome is not in this record yet.
