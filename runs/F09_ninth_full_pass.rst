.. ===========================================================================
.. F09_ninth_full_pass.rst    ninth full pass: balance pads, antenna margin
.. ===========================================================================

==========================================
F09 Ninth Full Pass
==========================================

Run F09 continues study S02 in build/s02: run F08's placement, the tree
stage with clkbuf_1 balance pads and the global route stage with no
antenna margin (record S02), then detailed route on 7 threads and the ECO
stage's three passes of commit b60855a on 8. Its sign-off was still
running when this record was written; its slack group had ended, and the
other figures are the flow's own. It is not the release layout.

1. Detailed route
=================

The route stage took 1 h 54 min on 7 threads and ended with no
violation (36,133 after the 0th iteration, F08 36,670). Its two antenna
rounds put in 104 and 10 diodes (F08: 111 and 3).

2. ECO stage
============

======================================  ==========================================
Pass                                    Result on its route (flow SDC, both corners)
======================================  ==========================================
Clock: 6 detoured clock nets            setup -0.604 ns, TNS -10.37 ns, 34 slew and
                                        1 capacitance misses
Main: 4 detoured signal nets (3 split   setup -0.161 ns, TNS -0.382 ns, no slew or
buffers, 30 diodes off), 22 new or      capacitance miss (+0.078 ns at the repair's
resized cells, 50 nets                  estimate)
Hold (fast, func SDC): 5 cells, 10      hold -0.005 to +0.062 ns at ff
nets
======================================  ==========================================

The worst setup path after the main pass is u_solver.item[0] to
u_solver.stage_issue[12] (launch clock 3.755 ns, capture 3.423 ns at ss),
through hold10478, a dlygate4sd3_1 of 1.33 ns on item[0]'s output that the
global route stage put in (it is in 5_1_grt.odb and not in 4_cts.odb), as
on F08 against the clock that the global route had detoured. The main
pass's repair did not take it out.

Sign-off's slack group (from the checkout of commit da5b0dd, build/signoff_f09)
agrees:

::

    FAIL  slack        44 of 45 items passed, 275 s
            fail setup/func/ss_100C_1v60: -0.16094 ns (at least 0), u_solver.item[0]$_DFF_PN1_/Q to
            u_solver.stage_issue[12]$_DFF_PN0_/D; 5 of 13786 endpoints miss, by 0.382 ns in all

Hold passes in both modes at every corner.

3. Layout
=========

The final layout fills 44.9% of the L less its macros (522,491 um2 with
taps and 2,549 antenna diodes, floorplan check of build/checks_f09),
against E08's 45.4% (528,154 um2, 3,037 diodes): the utilization target is
met on this layout. It holds 61,751 cells, taps and diodes left out.

4. Not checked
==============

- Sign-off's groups other than slack, the clock report, the own checks
  after the floorplan check and the hand-off views of F09 had not finished
  when this record was written.
- Whether a second main pass, or a main pass that removes the delay cells
  that the real clocks no longer need, closes F09's -0.161 ns was not
  tried.
