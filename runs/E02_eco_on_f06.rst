.. ===========================================================================
.. E02_eco_on_f06.rst    ECO stage on run F06's routed database
.. ===========================================================================

=========================================
E02 ECO Stage on F06's Routed Database
=========================================

The timing ECO stage ran on the route stage database of run F06 in a
scratch folder, with the flow SDC of F06's commit (10dfaea) and 4 threads.
Before repair the stage reads what sign-off read on F06: setup -0.411 ns at
ss on 9 endpoints in the solver, 211 slew and 15 capacitance misses. The
study found why the stage's repair of record E01 traded setup for its
electrical fixes, changed the stage and ran it once to the end.

1. Diagnosis
============

1.1 Parasitics of changed nets
------------------------------

Every repair command of the E01 stage printed:

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

read_spef gives the timer its parasitics, but the resizer keeps a source of
its own, and read_spef does not set it. A net that repair creates or splits
loses its extracted parasitics and is then timed on the kit's wire load
table, which gives 39 pins about 5 fF of wire whatever their spread. The
buffers and sizes that repair picked were therefore chosen for ideal
wires.

The tone_ready case of record E01 follows from that. On F05's and F06's
route databases the port is on the north edge (y = 1,674 um) and its input
buffer input229 stands at y = 182 um, already a clkdlybuf4s15_1 from the
earlier stages' hold repair, so hold repair in the ECO did not make it a
delay cell. F06's global route stage drives that wire from a buf_16
(wire9774). In E01 repair_design split the port net with a buf_6
(wire8697) about 940 um from input229, and the 39 loads of its net were
input229 and 38 diodes of the stage's own antenna rounds. On ideal wires
the buf_6 passed. On the routed wire its output slew reached 1.95 ns and
input229 took 2.44 ns.

1.2 Incremental global route
----------------------------

With the resizer's source set to placement and the incremental global
router started on the routed database, as the E01 stage starts it, the
setup repair stopped on its first resized cells:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Started on a loaded database, the router takes its routes from the guides.
Without it, the same repair ran to the end. repair_timing also switches a
design that reads as routed to the router's parasitics, which has no
routes in this session.

1.3 Solver setup path
---------------------

The worst path runs from u_solver.u_mac.result[2] to
u_solver.normalized[11] through 21 cells in 10.53 ns. It is set by clock
skew and by long nets on small drivers, not by logic depth. The launch flop
hangs on the solver's first gate copy and is clocked at 4.073 ns, the
capture flop on the second copy at 3.491 ns, and after 0.171 ns of
reconvergence pessimism the skew costs 0.411 ns, the whole miss. The table
gives the largest stage delays of the data path at ss.

=====================  ===================  ============  ==========  =========
Driver                 Cell                 Net span, um  Load, fF    Delay, ns
=====================  ===================  ============  ==========  =========
place6172/X            buf_12               976           332         0.554
_62239_/Y              clkinv_4             870           342         1.059
_71364_/Y              nand2_2              81            88          0.651
_71568_/Y              inv_1                83            69          0.926
_71611_/Y              nand2_1              138           78          1.142
=====================  ===================  ============  ==========  =========

The span is the half perimeter of the net's cells. The result register's
fanout crosses the solver twice, and the a21oi_1 at the far end of the
second net sees a 1.24 ns input slew. Sizing these drivers recovers the
miss at the estimate. The skew stays until the solver's sinks are moved
onto gate copies of their own.

2. Fix
======

The stage (flow/scripts/eco_timing.tcl) now does the following:

- It sets the resizer's parasitics source to placement after reading the
  SPEFs, so that changed nets are estimated from their Steiner trees and
  every other net keeps its extraction.
- It repairs without the incremental global router and tells
  repair_timing that the design is not routed. After legalization a
  global route with the route stage's layers and adjustments routes only
  the nets whose wires were removed (620 in this run).
- repair_design keeps the route stage's margins (25% of slew, 20% of
  capacitance) for the estimate's error on changed nets.
- Setup repair aims at +0.10 ns, and hold repair keeps 0.10 ns of setup
  slack on every path that it delays, so that no hold buffer goes where the
  routes of changed nets could take the setup back.
- The flow's dont-use list is read, which the stage left out before.
- The slack after repair is taken at both corners, from an extraction of
  each corner once the database is written.

The extraction session (flow/scripts/eco_extract.tcl) is unchanged.

3. Run
======

The stage ran as the flow's eco target runs it, with the work folder and
the F06 SDCs given on the command line:

::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/e02 \
        RTL_FILELIST=rtl/files.f NUM_CORES=4 CAL_FLOW_SDC=build/e02/cal_engine_flow.sdc \
        SDC_FILE=build/e02/cal_engine_flow.sdc VIEWS_DIR=build/e02/views \
        run RUN_SCRIPT=flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco

The extraction took 63 s and the stage 8,617 s (2 h 24 min). The stage's
own figures, from its report:

::

    before   slow  setup   -0.411 ns  hold    0.404 ns
    before   fast  setup    3.276 ns  hold    0.091 ns
    before   tns     -1.318 ns, slew misses 211, capacitance misses 15
    repaired slow  setup    0.106 ns  hold    0.429 ns
    repaired fast  setup    3.310 ns  hold    0.100 ns
    repaired tns      0.000 ns, slew misses 0, capacitance misses 1
    repair: 238 new or resized cells, 620 nets routed again
    after    slow  setup   -0.246 ns  hold    0.420 ns
    after    fast  setup    3.275 ns  hold    0.095 ns
    after    tns     -0.648 ns, slew misses 201, capacitance misses 18

repair_design resized 187 cells and put in 26 buffers on 214 nets, setup
repair made 7 sizes, 4 buffers, 2 clones and 2 pin swaps and removed 4
buffers, and hold repair put in 14 delay cells. The first detailed route
took 42 minutes to no violation (8,384, 987, 860, 157, 43, 7, 7, 0). Two
antenna rounds followed, with 87 diodes for 36 nets and 12 for 5, each
routed to no violation (70 and 20 minutes), and no antenna net was left.
Total wire grew from 2,560,714 to 2,608,420 um.

The table compares the route stage database of F06 with the stage's
result. Each mode was timed at one corner at a time on the extracted
parasitics, with the sign-off SDCs of commit 10dfaea. On F06's database
these sessions read sign-off's setup, TNS and electrical figures exactly.

==================================  ======================  ======================
Figure                              F06 route database      After the ECO stage
==================================  ======================  ======================
Setup, func, ss (endpoints)         -0.411 ns (9)           -0.246 ns (5)
TNS, func, ss                       -0.908 ns               -0.648 ns
Hold, func and shift, ff            +0.041 and +0.039 ns    +0.039 and +0.037 ns
Hold, ss                            +0.404 ns               +0.420 ns
Slew misses, ss                     211                     201
Capacitance misses, ss              15                      18
Antenna nets                        0                       0
Detailed route violations           0                       0
Antenna diodes added                                        99
==================================  ======================  ======================

The estimate after repair did not survive the routes. Of the 86 nets whose
slow-corner capacitance grew by more than 20 fF, 69 reach a repaired cell
and were routed again, for example net4966 (place4971, buf_4, unchanged)
from 202 to 556 fF and _17814_ (_62473_) from 35 to 222 fF, whose slew then
reached 3.0 and 3.8 ns. The worst setup path after the stage is
u_solver.normalized[10] (-0.246 ns, F06 -0.162 ns), where _62294_ was sized
up but its rerouted output net grew from 41 to 89 fF.

The global route of the stage sees only the removed nets, so it lays their
guides as if the routed wires were not there, and the detailed router then
detours them. Two trial sessions on the same input repaired
again (4,744 nets to route, see section 5) and routed those nets globally
in both ways. With the incremental router started after legalization, and
each net marked by disconnecting and reconnecting one of its pins, the
route ran without GRT-0703, and the long sides of its guide boxes summed to
24% less than the full global route's (net4966 1,283 against 2,242 um).

4. Outcome
==========

The stage no longer trades setup for its electrical fixes. Setup at ss
in func rose from -0.411 to -0.246 ns and TNS from -0.908 to -0.648 ns, hold
stayed within 2 ps at ff, and routing and antennas stayed clean. It does not
yet improve every class, because the reroute took back the electrical
repair: slew misses fell only from 211 to 201, capacitance misses rose from
15 to 18, and one solver endpoint got worse. The stage therefore stays off
by default (ECO = 0).

The next trial keeps everything above and routes the removed nets with the
incremental global router, started after legalization so that every other
net's guides count as demand. The stage took 2 h 24 min, 2 h 11 min of it in
the three detailed routes.

5. Not checked
==============

- The sign-off command did not run on the stage's layout, and neither did
  the final report stage, LVS or the KLayout DRC. The table's figures come
  from the sessions described above, which leave out tt.
- The incremental global route after legalization was tried only as far
  as the global route. It has not been through a detailed route.
- repair_design is not repeatable here. Two later sessions of the same
  script on the same database found 1,907 slew and 24 capacitance
  violations (1,785 cells resized, 120 buffers) where the stage run found
  214 and 13. The cause was not found.
- One of the trial sessions stopped with a segmentation fault in the
  timer's arrival search before any repair, and ran clean when started
  again.
- Every figure rests on the SRAMs' typical-only views.
