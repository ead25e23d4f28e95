.. ===========================================================================
.. F09_ninth_full_pass.rst    ninth full pass: balance pads, antenna margin
.. ===========================================================================

==========================================
F09 Ninth Full Pass
==========================================

Run F09 continues study S02 in build/s02: run F08's placement, the tree
stage with clkbuf_1 balance pads and the global route stage with no
antenna margin (record S02), then detailed route on 7 threads and the ECO
stage's three passes of commit b60855a on 8, then the final stage, the
sign-off command (from the checkout of commit da5b0dd, build/signoff_f09),
the own checks (build/checks_f09) and the hand-off views (build/handoff_f09).
It is not the release layout.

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

4. Sign-off
===========

The whole run of the sign-off command ended SIGNOFF FAIL: 28 groups pass,
slack alone fails (setup above), and frozen, rebuilt, levels, faults and
record are not applicable (record: the run wrote runs/signoff.csv with
--record, a copy that was not committed). Its figures: cell area
503,450 um2, wire 2,679,600 um, power 81.77 mW, setup -0.161 ns, hold
+0.062 ns, 29,325 timed endpoints.

5. Own checks
=============

make checks exits 2, on the clock report alone (scripts/clock_report.py on
the hand-off SPEF at each corner); every other own check passes. At ss in
func mode, against run E08 (clkbuf_4 leaf balance pads):

==================================  =====================  =====================
Clock report, func, ss              F09                    E08
==================================  =====================  =====================
core_clk with axil_clk flops        3.053 to 4.569 ns,     3.026 to 4.146 ns,
                                    skew 1.138 ns          skew 0.763 ns
solver region                       3.216 to 4.569 ns      3.228 to 4.146 ns
ddc_clk                             2.461 to 3.041 ns,     2.450 to 3.077 ns,
                                    skew 0.305 ns          skew 0.351 ns
Gate copies                         1.158 to 1.553 ns      1.150 to 1.578 ns
Clock-tree pins over 0.22 ns        338 (worst 0.668 ns)   19 (worst 0.389 ns)
Worst clock-tree pin                clock_solver_5_2/A     clock_solver_5_2/A
==================================  =====================  =====================

At tt one pin is over 0.22 ns on either layout (clock_solver_5_2/A, 0.438
ns on F09), and sign-off's clock group (clock pins within 150 ps at tt)
passes on both. The 338 pins at ss are the cause of item 6 below: the
leaf balance pads of study S02b are clkbuf_1, and each drives the input of
a clkbuf_16 leaf 16 to 30 um away (five of the worst, read in the final
database), so that its output and the leaf's input take 0.21 to 0.32 ns
at ss. Study S02 judged the pads by the balance at the tree stage, where
the leaves met their times, and not by their slew on the routed layout.
The solver region's 4.569 ns lies behind clock_solver_5_spot_1, a
clkinv_16 whose net (452.8 um across its pins) the ECO stage's clock pass
routed again: 0.668 ns of slew at its load clock_solver_5_2/A.

make handoff exits 2, as on E08: 144 compared port paths within 0.005 ns,
24 register bus rows of the func views not comparable (pending row
handoff_abstract).

6. What followed
================

- The ECO stage's main pass makes the delay cells shorter that the route
  stage's hold repair put in against a detoured clock, where hold through
  them keeps 0.10 ns: on F09's ECO result hold10478 went from dlygate4sd3_1
  to buf_1, worst setup -0.161 to +0.167 ns, hold through it 0.829 to
  0.524 ns (commit 86ed760, probe of the main pass's load).
- The main pass makes the drivers of clock nets over 0.20 ns of slew at ss
  larger along clkbuf_1, clkbuf_2, clkbuf_4: on F09's ECO result 287 leaf
  balance pads went to clkbuf_2 (0.10 to 0.13 ns), and 11 trunk nets with
  clkbuf_16 or clkinv_16 drivers stay over (commit 882e414, same probe).
- Run E09 runs the ECO stage with both on F09's route database (record
  E09).
- The cause at the tree stage, a pad cell chosen by what it drives, is not
  in the flow yet: a tree-stage change needs a new detailed route.
