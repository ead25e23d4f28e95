.. ===========================================================================
.. F18_head_tree_routed.rst    run F18, study S08, trials V1 and V2
.. ===========================================================================

==============================================
F18 Routed Layout of the Tree Stage of c4fa804
==============================================

The delivered layout is run F12's. Since F12 the default flow had taken on
a lanes density cap after legalization, lanes gate copies of 150 flops,
first trunk pieces of 250 um, nets of several loads split to 0.15 ns and
pad trims of the gate copies (records P09, S06 and F16), and no layout of
that flow had been routed and measured. Run F18 routes one, study S08
tries a shorter trunk spacing on its placement, and trials V1 and V2 show
that the defaults set back to F12's rebuild F12's placed and tree
databases. The rule for a new layout is that it must not be worse than
F12 on any of the figures of section 3.

1. Run F18
==========

F18 is ``make signoff`` of commit c4fa804 in a clean clone with an empty
HOME, at 8 threads, from 02:43 (UTC, 2026-12-31). Its placed database is
that of run F16 (commit d1db642) and its tree database that of run F17
(the same flow on F16's placement), bit for bit (SHA-1 c515023fbb23d519fa43
and 1040cdaeaf9385865baa0). The tree stage balances core_clk to 3.662 ns
and ddc_clk to 2.916 ns on its estimate, trims seven early core_clk copies
with a clkdlybuf4s15_1 and five late lanes copies with a clkbuf_1. The
lanes region of its placement has no bin over 65% local density (129
bins, 64.3% at most; trial report of flow/scripts/trial_report.tcl on its
3_place.odb). The global route has no overflow after 16 extra
iterations. The detailed route reached 50 violations at its 13th
iteration, held them for three, and ended at 0 after its 18th; both
antenna rounds then routed again to 0 violations.

Its route database (5_route.odb, before the ECO stage) was extracted with
the kit's rules for maximum RC and the cut resistances of the ECO stage,
as ``make handoff`` extracts the ss SPEF, and the 8,894 load pins of the
nets marked as clock nets were timed at ss in the func mode. Ten are over
the clock-path limit of 0.220 ns:

=====================================  ===================  =========  ======  ======
Pins                                   Net driver           Placement  Global  Routed
                                                            ns         route   ns
                                                                       ns
=====================================  ===================  =========  ======  ======
clock_core_west_4_pre/A, six gate      clock_core_west_3    0.197      0.203   0.221
copies and clock_core_leg/A            (clkinv_16)                             to
                                                                               0.225
two balance pads of clock_leaf_1       clkbuf_1 pads        --         0.215   0.223,
                                                                               0.235
=====================================  ===================  =========  ======  ======

Six more pins, on the west line's second piece, read 0.204 to 0.209 ns. The
west line's third piece runs 554 um from x = 899 um to x = 345 um along
the logic band and carries six gate copies, the leg branch's repeater and
the next repeater. Its driver is a clkinv_16, the largest clock cell of
the ECO stage's list, so the ECO stage cannot repair those eight pins; the
two pads are clkbuf_1. The ECO stage's main pass made both pads clkbuf_2
(0.235 and 0.226 ns to 0.116 and 0.112 ns on its extraction) and listed
clock_core_west_3 (0.225 ns) and clock_core_west_2 (0.209 ns) as drivers
it cannot make larger. The layout after the main pass's route session
(6_1_fill.odb), extracted and timed as above, has 8 clock load pins over
0.220 ns at ss, all on clock_core_west_3, 0.2205 to 0.2249 ns, twice
F12's four, though under F12's worst of 0.232 ns. F18 is not delivered.

The ECO stage then stopped in the hold pass's route session, after the
extraction of both corners, with ``[ERROR ORD-2018] Pin is not ITerm or
BTerm or modITerm`` thrown from the timer's seeding of input delays that
name a reference pin (sta::ArrivalVisitor::enqueueRefPinInputDelays), the
message with which run F15 stopped in the first route session. The
fault was not looked into further, so F18 has no final database,
sign-off, hand-off views or own checks.

2. Study S08
============

Trial T4 is the tree stage of commit c4fa804 with the trunk repeaters
500 um apart instead of 550 um (CAL_TRUNK_SPACING), on F18's placed
database, at 3 threads. It balances core_clk to 3.652 ns and ddc_clk to
2.916 ns. On the placement estimate (ss, func) its worst pin is on the
same west piece at 0.184 ns instead of 0.197 ns, with 8 load pins over
0.18 ns and none over 0.19 ns, where F18's tree has 20 and 8. Its global
route has no overflow after 14 extra iterations. T4 was stopped in its
detailed route, in the second iteration, when this session's time ran
short; it has no routed figure. The trial at 480 um in study S07 had
stopped in the leaf balance; 500 um ran through.

Trial G1 set the clock layers (met3 and met4) again in the global route
session of F17's tree database. It wrote the same database as F17's own
global route (SHA-1 4430c2b458f4fe21ea33): the clock nets of that tree are
already routed on met3 and met4 apart from their pin stubs, so the route
excess of F18's west piece is not a layer fault. No change was made.

3. Trials V1 and V2 and the defaults
====================================

The settings of the later flow are set back to F12's: CAL_LANES_DENSITY
0, CAL_TRUNK_FIRST and CAL_DDC_TRUNK_FIRST 350, lanes copies of 300
flops, CAL_CLOCK_SLEW_SPREAD equal to the 0.18 ns target, and no trim
cell or late-trim tree. Trial V1 is the flow of commit d8f8c70, from which
run F13 rebuilt F12's final database bit for bit, and V2 that of the head
with those defaults, each from a clean clone through the tree stage at
3 threads. Their databases are equal: 3_place.odb c6b703c1722a99ccaf0c
and 4_cts.odb 21770ee7db8ddd362784 in both. The later settings stay in
the flow, off.

The table sets F12's figures against F18's. The F18 figures come from its
tree stage, its placement and the layout after the ECO stage's main pass,
not from a finished layout (section 1).

=====================================  ==================  ======================  ===================
Figure                                 Target              F12 (delivered)         F18
=====================================  ==================  ======================  ===================
Clock-tree pins over 0.220 ns, ss      none                4 (0.232 ns)            8 after the ECO
                                                                                   main pass
                                                                                   (0.2249 ns), on a
                                                                                   clkinv_16 piece
ddc_clk insertion delay, ss            3.0 ns or less      2.480 to 3.091 ns       2.916 ns balance
                                                                                   on the estimate
Gate copy clock arrival, ss            1.2 to 1.6 ns       1.143 to 1.563 ns       not read
Lanes bins over 65% at placement       none                20 of 129 (78.8%)       0 of 129 (64.3%)
core_clk insertion delay, ss           3.5 ns              3.010 to 3.857 ns       3.662 ns balance
                                                                                   on the estimate
=====================================  ==================  ======================  ===================

4. Not run
==========

F18's hold pass did not finish (section 1), and its finish stage,
sign-off, hand-off views, own checks and the clock report at tt and ff
did not run. The clock pins were timed at ss in the func mode only. T4
was not routed. The next layout takes T4's spacing, or a load limit on the trunk
pieces that carry gate copies, to a routed layout with the head's other
settings.
