.. ===========================================================================
.. F19_later_settings_spacing_500.rst    runs F19 and F20, study S09
.. ===========================================================================

=====================================================================
F19 Later Settings with Trunk Repeaters 500 um Apart, and ORD-2018
=====================================================================

The delivered layout is run F12's. Run F18 built the later flow settings
(lanes density cap, lanes gate copies of 150 flops, first trunk pieces of
250 um, nets of several loads split to 0.15 ns, pad trims) to a routed
layout, which stopped in the ECO stage's hold route session with
ORD-2018, and on which 8 clock pins of one core_clk trunk piece were over
0.220 ns at ss (record F18). Study S09 finds the cause of the stop and the
ECO stage is mended. Run F19 takes the later settings, with the trunk
repeaters 500 um apart as in study S08, towards a new layout.

1. The ORD-2018 stop (study S09)
================================

1.1 Cause
---------

The flow SDC times test_mode and scan_en against core_clk and, with
``-add_delay``, against ddc_clk, each through ``at_mean_arrival``, which
names a register clock pin as the reference pin once the trees are built.
The SDCs that the flow writes (5_route.sdc, 6_1_fill.sdc) therefore hold
two input delays on each of these ports, each with its reference pin. The
ECO stage's clock and main passes and every route session loaded such a
written SDC and then read the flow SDC over it. The flow SDC's first
``set_input_delay`` on the mode pins, without ``-add_delay``, finds the
core_clk delay and deletes the port's other delays, the ddc_clk ones.
OpenSTA's ``Sdc::deleteInputDelay`` takes a delay out of its port maps but
not out of its index of reference pins, so that index keeps a pointer to
freed memory under the ddc_clk reference register. When a timing update
reaches that register's clock pin, ``ArrivalVisitor::enqueueRefPinInputDelays``
seeds every delay in the index and asks the network for the vertex of the
freed delay's port; dbNetwork finds no ITerm, BTerm or modITerm there and
stops with ORD-2018. The freed block is most often taken at once by the
next delay that the SDC makes, the ``-add_delay`` ddc_clk delay of the same
ports, so the index then points to a live delay and the session passes;
after an extraction's allocations it need not, which is why runs F15 (first
route session) and F18 (hold route session) stopped and other sessions of
the same flow did not. The hold pass already loaded a placeholder SDC and
read its mode SDC once.

1.2 What was run
----------------

- On F19's tree database (4_cts.odb) with its written 4_cts.sdc, in
  openroad under gdb with a print at ``sta::Sdc::deleteInputDelay``:
  reading 4_cts.sdc and then the flow SDC calls it twice (the ddc_clk
  delays of scan_en and test_mode, whose reference pin in 4_cts.sdc is
  ``u_stream_in.skid_data[52]$_DFFE_PP_/CLK``); reading the flow SDC alone
  calls it never.
- A netlist of two clocks and four flops (sky130_fd_sc_hd, tt): an SDC
  written with a port timed against both clocks through reference pins
  is read, the first clock's delay is set on that port again without
  ``-add_delay``, a load is set on the second clock's net, and the next
  ``report_checks`` stops in ``ArrivalVisitor::enqueueRefPinInputDelays``:
  with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`` in the
  one run under valgrind, and with a segmentation fault in
  ``dbNetwork::vertexId`` below it in three runs without. Without that
  ``set_input_delay`` the same script ends normally, and so does a
  session that reads the written SDC and then a whole SDC like the
  flow's, whose next command makes the second clock's delay again.
- On F19's tree database, ``write_sdc`` after reading 4_cts.sdc and then
  the flow SDC, and after reading the flow SDC alone, writes the same
  1,246 lines: the mend leaves every constraint as it was.

Not run: the ECO stage on F18's route database before and after the mend.
F18's databases were not on this machine. A rebuild of F18 (commit
c4fa804 at 8 threads, F18r) wrote F18's placed and tree databases bit for
bit (SHA-1 c515023fbb23d519fa43 and 1040cdaeaf9385865baa) and a global
route whose clock pins read as F18's (clock_core_west_3's loads 0.2017
to 0.2026 ns, the clkbuf_1 pad of clock_leaf_1 0.2152 ns at ss on the
global route's estimate); it was stopped in its detailed route at the
6th iteration to free its cores, before any ECO session.

1.3 Mend
--------

Commit 6494789: eco_stage.sh writes a placeholder SDC, every pass
(eco_timing.tcl) and every route session (eco_route.tcl) loads its
database with it and then reads one SDC itself, the flow SDC, or the
mode SDC in the hold pass, as before. No SDC is read over a written one in
the ECO stage. The other stages load one written SDC and, in the tree
stage, read the flow SDC over 3_place.sdc, whose delays have no reference
pin (the trees are not built when it is written), so no indexed delay is
deleted there.

2. Run F19
==========

F19 is ``make signoff`` in a clean clone with an empty HOME, at the
config's 12 threads, started at 06:36 (UTC, 2027-01-01) from commit
a95a82a, whose defaults are the later settings with trunk repeaters
500 um apart (CAL_TRUNK_SPACING 500). Before its ECO stage could begin
the clone was moved to commit e2bd5b8, which changes only the ECO stage:
the SDC reading of section 1.3 and a limit of 100 um instead of 250 um on
the detour beyond which the clock pass routes a clock net again.

Placement. 3_place.odb equals F16's and F18's (SHA-1 c515023fbb23d519fa43):
no lanes bin over 65% (129 bins, 64.3% at most; PASS line of
flow/scripts/trial_report.tcl on the copy of 3_place.odb), core_clk setup
+0.066 ns and ddc_clk +2.321 ns at placement.

Tree stage (its estimate, ss, placement parasitics). core_clk leaves
balanced to 3.652 ns and ddc_clk to 2.916 ns, as in study S08. Seven
core_clk copies got a clkdlybuf4s15_1 trim (table_1, solver_3, gram_3,
gram_8 to gram_11, from 1.347 to 1.371 ns up to 1.465 to 1.518 ns) and
five lanes copies a clkbuf_1 (lanes_5, 6, 8, 9, 10, from 1.514 to
1.533 ns down to 1.465 to 1.490 ns). The clock report
(scripts/clock_report.py, as ``make clock-report-cts`` runs it) on the
tree database, with placement parasitics at every corner, gives at ss in
both modes: core_clk with axil_clk 3.016 to 3.652 ns with 0.303 ns of
skew, ddc_clk 2.345 to 2.917 ns with 0.309 ns, the 52 gate copies 1.233
to 1.535 ns (u_gate_lanes.u_cell_11 earliest, u_gate_table.u_cell_4
latest) and clock slew 0.190 ns at most (0.093 ns at ff); it fails only
on core_clk's insertion over 3.5 ns, as F12 does. Of the 8,863 clock-net
load pins timed with the flow's own placement estimate
(``estimate_parasitics -placement``) the latest reads 0.184 ns
(clock_core_west_4_pre/A and the seven other loads of clock_core_west_3,
0.1837 to 0.1841 ns); F18's tree read 0.197 ns there.

Global route. No overflow after 14 extra iterations; repair at the
global route +0.006 ns of setup and 39 hold buffers. On the global
route's estimate (``estimate_parasitics -global_routing``, ss, func) the
clock-net load pins read:

=============================================  ========================  ========  ========
Pins                                           Net driver                F18 (ns)  F19 (ns)
=============================================  ========================  ========  ========
clock_leaf_1 pad chain, two pad inputs         clkbuf_1 pads             0.2152    0.2228,
                                                                                   0.2433
clock_ddc_west_1_pre/A and three lanes pads    clock_ddc_west            < 0.18    0.2336
                                               (clkbuf_16)                         to 0.2351
clock_core_2_6/A                               clock_split_55            --        0.2273
                                               (clkbuf_16)
clock_core_west_4_pre/A, six gate copies,      clock_core_west_3         0.2017    0.1879
clock_core_leg/A                               (clkinv_16)               to 0.2026 to 0.1886
=============================================  ========================  ========  ========

F18's tree has the same clock_ddc_west net, with its driver and loads at
the same places; its pins read under 0.18 ns on F18's global route. The
name clock_split_55 is another net in F18's tree. The spacing took the
west piece from 0.202 to 0.188 ns, but the global route detoured three
clock nets more than F18's: clock_ddc_west (pins
259.5 um across, guides 133.8 um more, south to y = 510 um and back with
met2 and met1 pieces over the lanes band), clock_split_55 (440.2 um,
139.4 um more) and clock_core_2_4 (149.2 um, 202.7 um more); the next
largest detour is 63.7 um, and F18's largest 69.8 um. The ECO stage's
clock pass routed again only nets that detour more than 250 um, so commit
e2bd5b8 sets that limit to 100 um for F19, which takes in these three
nets. The clkbuf_1 pads are of the kind that the ECO stage's main pass makes larger,
as it did in F18.

Detailed route. The first detailed route reached 203 violations at its
10th iteration, when a kill meant for the F18 rebuild, which shared its
process group, stopped it at 09:02. The route stage was started again
from 5_1_grt.odb at 09:03 (the same inputs and thread count) and stopped
at 09:41 in its 2nd iteration (19,422 violations after the first), since
it could not reach its ECO stage within this session's time, to give the
cores to run F20. F19 therefore has no routed database.

3. Figures against F12
======================

F19 has no routed figure yet. Its figures so far, against the delivered
layout and the targets:

========================================  ===================  =====================  ======================
Figure                                    Target               F12 (delivered)        F19
========================================  ===================  =====================  ======================
ddc_clk insertion delay, ss               3.0 ns or less,      2.480 to 3.091 ns,     2.345 to 2.917 ns,
                                          skew 0.5 ns          skew 0.333 ns          skew 0.309 ns (tree,
                                                                                      estimate)
Regional gate clock arrival, ss           1.2 to 1.6 ns        1.143 to 1.563 ns      1.233 to 1.535 ns
                                                                                      (tree, estimate)
Lanes region density at placement         65% or less          20 of 129 bins over,   none of 129 over,
                                                               78.8%                  64.3%
Clock-tree pins over 0.220 ns             none                 4 at ss (0.232 ns),    none on the placement
                                                               none at tt or ff       estimate (0.190 ns);
                                                                                      7 at ss on the global
                                                                                      route's (0.243 ns)
core_clk insertion delay and skew, ss     3.5 ns and 0.6 ns    3.010 to 3.857 ns,     3.016 to 3.652 ns,
                                                               0.504 ns               0.303 ns (tree,
                                                                                      estimate)
========================================  ===================  =====================  ======================

4. Run F20: the mended ECO stage on the defaults' layout
=========================================================

F20 is ``make finish`` of commit fd8dcf9 (the defaults, which are F12's,
and the mended ECO stage) in a clean clone with an empty HOME, at the
config's 12 threads, from 09:41. It shows the mended ECO stage on a whole
layout and sets the defaults' stages against F12's figures (record F12).

=====================================  ======================================  ======================================
Stage                                  F12 (record F12)                        F20
=====================================  ======================================  ======================================
Placement and tree stage               --                                      3_place.odb c6b703c1722a99ccaf0c and
                                                                               4_cts.odb 21770ee7db8ddd362784, those
                                                                               of trials V1 and V2 (record F18)
Global route                           no overflow after the extra             no overflow after 13 extra iterations,
                                       iterations, 3,511,285 um, setup         3,511,285 um, setup +0.004 ns after
                                       +0.004 ns after repair, 53 hold         repair, 53 hold buffers
                                       buffers
Detailed route and antenna rounds      35,094 violations after the first       35,094 after the first iteration, 0 at
                                       iteration, 0 at the end; 2,631,632      the end; 2,631,631 um (sum of the
                                       um, 448,094 vias; 90 and 3 antenna      layers' lengths), 448,094 vias; 90 and
                                       diodes                                  3 antenna diodes
ECO clock pass and its route session   no detoured clock net                   no detoured clock net; the session
                                                                               extracted both corners and timed them
                                                                               (setup +0.105 ns at ss, hold +0.074 ns
                                                                               at ff) and ended
ECO main pass                          setup -0.017 ns before repair (tone_    the same: -0.017 ns before, +0.177 ns
                                       ready), +0.177 ns after; 5 cells new    after, 5 cells, net7062 and
                                       or resized; net7062 and tp0_wmask[1]    tp0_wmask[1], the same 7 clock drivers
                                       detoured; 7 clock drivers left at       left (0.205 to 0.232 ns)
                                       0.205 to 0.232 ns
ECO hold pass and the route sessions    hold +0.045 ns at ff, nothing           main route session: setup +0.177 ns at
                                       changed                                 ss, hold +0.074 ns at ff; hold pass
                                                                               +0.045 ns at ff, nothing changed; the
                                                                               stage ended at 12:20 (6_0_eco.done)
=====================================  ======================================  ======================================

Every figure that record F12 gives for these stages is matched. All
three passes and their route sessions loaded the placeholder and read
one SDC, and each route session extracted both corners, timed them and
ended: the clock pass's route session is where run F15 stopped with
ORD-2018, and the hold route session where F18 stopped. F20's final
stage, sign-off and hand-off had not run when the session's time ran
out, so it gives no final database to set against F12's.

5. Open
=======

- F19's detailed route, ECO stage (with the clock pass's 100 um detour
  limit), final stage, sign-off, hand-off views and clock report have not
  run to their end; only they can show whether the three detoured nets
  route within the limit and whether the ddc_clk and gate figures hold
  on the routed trees.
- The ECO stage has not been run on F18's route database before and after
  the mend; with the mend it ran through every session on the defaults'
  layout (F20).
- F12 was built before the mend, and no rebuild of F12 has been run to
  its end with the mended ECO stage; the constraints that its sessions
  read are the same (section 1.2), and F20 matches F12's figures through
  the ECO stage (section 4).
