.. ===========================================================================
.. F06_sixth_full_pass.rst    sixth full pass: trees, memory buffers, slew limit
.. ===========================================================================

==========================================
F06 Sixth Full Pass
==========================================

Run F06 takes F05's placement (F04's, same netlist and soft blockages) and
runs the tree stage, global route, detailed route and the final stage with
the flow of commit 10dfaea on 12 threads in build/flow. Against F05 it
carries the planned trees of study C04 (trunk branches on the port, memory
gate copies on the trunk, leaves of 20 flops that drive them directly), the
memory input buffers and repair margins of study G06, and the clock-path
slew limit of 0.220 ns at ss that follows from 150 ps at tt (specification,
section 7.6). The RTL is the one of F05; the bus clock phase input
axil_phase came in later (commit 176e805) and has not been through the
flow. The final stage reads the route stage's database, because the ECO
stage, run on F05's database (record E01), traded the tone link's setup
for its repairs and is off by default.

1. Tree stage
=============

The tree stage took 24 minutes. The clock report on its database
(placement parasitics) gives, at ss in func:

::

    core_clk+axil_clk   4393    3.916    3.209    0.351
    ddc_clk             2299    3.190    2.642    0.257
    gate table             4    1.563    1.338    0.224  core_clk
    gate gram             10    1.736    1.293    0.443  core_clk
    gate solver            5    1.742    1.421    0.321  core_clk
    gate coef              1    1.637    1.481    0.156  core_clk
    gate lanes             8    1.618    1.280    0.338  ddc_clk
    FAIL func ss_100C_1v60: clock slew over the limit at 179 more pins

F05's tree stage gave 3.64 to 4.37 ns and 3.06 to 3.64 ns. The latest
sinks lie behind the solver's first copy, whose sinks reach 1,103 um from
it (its driver and middle stages take 0.64 and 0.72 ns), and the east
leg's copies of the solver and Gram gates arrive at 1.74 ns, because every
copy that hangs on the stem and the east branch slows them (root buffer
0.69 ns, east branch 1.72 ns, against 0.46 and 1.39 in F05). 189 clock
pins are over the new 0.220 ns limit at ss, the worst the inputs of the
register bus levels behind the test clock mux (0.60 ns) and the lanes
copies' routes (0.58 ns); the trunks were laid for the 1.0 ns limit.

2. Global route
===============

Before routing, 349 memory inputs got a buffer outside their macro face
and repair put in 53 buffers. The first global route ended without
overflow (F05: 78 edges). Repair at the global route estimate took setup
from -1.190 to -0.002 ns with 72 resized cells and 37 hold buffers, and
the antenna repair put in 4,871 diodes (F05: 6,706). The standard-cell
area with taps and diodes is 515,762 um2 at the end of the stage (F05:
522,082). The route target ran the global route stage a second time, with
the same inputs and the same result.

3. Detailed route
=================

The stock detailed route reached no violation after 19 iterations in
2 hours 5 minutes (F05: 13 iterations, 61 minutes), with the machine
shared with the ECO trials of record E01:

::

    37725 18896 17483 5196 1785 843 444 327 317 281 104 74 26 17 16 16 1 1 0

The last violations were met1 shorts and spacing round the notch corner
and the Gram copies (x = 1,300 to 1,500 um, y = 600 to 800 um, 380 of the
843 markers at iteration 5) and in the east leg. One antenna round put in
118 diodes and routed clean again (4345 1260 810 256 172 89 74 74 0), after
which no antenna net was left, so the second round did not run.

4. Final stage
==============

The final stage ran from a worktree of commit 10dfaea, so that the SDCs,
the bench and the own checks match the layout's RTL. The flow's finish
target saw that worktree's files as newer than the results and started
synthesis, floorplan and global placement again; it was stopped in global
placement, and the final stage then ran by its stage targets alone
(do-finish, do-gds). The synthesis, floorplan and first placement
databases in build/flow are therefore that restart's, of the same RTL,
while the placement, tree, route and final databases are F06's.

5. Sign-off
===========

The sign-off command ran once on the whole layout with ``--record`` (12
cores), from the worktree of commit 10dfaea, so its bench, coverage and
mutant groups are those of the RTL before axil_phase. Its lines for the
groups that miss or changed:

::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row cal_engine:antenna: remove the row
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 211 pins over; worst _63446_/B 2.888 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 15 pins over; worst place6208/X 376.1 fF (at most 198.7)
    OPEN  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.41095 ns (at least 0), u_solver.u_mac.result[2]$_DFFE_PP_/Q
            to u_solver.normalized[11]$_SDFFCE_PP0P_/D; 9 of 13744 endpoints miss, by 0.9077 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row cal_engine:clocks: remove the row

No antenna net is left and the clocks group (register clock-pin slew at tt,
port register skew) passes; both fail only on their F05 pending rows,
which are removed. The u_xfer3 half-cycle reads that set F05's setup miss
now pass; why was not read. The worst paths are in the solver's multiply-accumulate, whose
flops hang on the solver's first copy, the latest leaves of the tree.
Routing (6 of 6), DRC (no marker, density not checked), LVS (11 of 11),
gate-level simulation (24 of 24), equivalence, crossings and the mutant
draw pass. Hold is met in both modes at every corner (+0.017 ns), the
worst register clock-pin slew at tt is 135 ps (F05: 414 ps), port register
skew 0.582 ns, power 81.05 mW at tt (F05: 77.0 mW) and IR drop 0.041%.
The verdict is SIGNOFF FAIL with 24 groups passing.

6. Own checks
=============

On the final layout: gated flops 90.6% (6,050 of 6,679), the four-state
reset simulation (RTL and final netlist) and the scan shift through all 8
chains pass, and each check fails on its bad input. The floorplan and
scan check passes everything but utilization, 45.5% (516,057 um2 with
4,989 diodes of 12,484 um2), which stands open on the pending list. The
clock report on the final SPEF at ss in func:

::

    core_clk+axil_clk   4393    4.096    3.092    0.646
    ddc_clk             2299    3.221    2.626    0.303
    gate table             4    1.696    1.178    0.518  core_clk
    gate gram             10    1.749    1.289    0.459  core_clk
    gate solver            5    1.760    1.383    0.377  core_clk
    gate coef              1    1.631    1.476    0.155  core_clk
    gate lanes             8    1.579    1.260    0.320  ddc_clk
    FAIL func ss_100C_1v60: clock slew over the limit at 226 more pins

The table compares F06 with F05 on the routed layouts.

==================================  ======================  ======================
Figure                              F05                     F06
==================================  ======================  ======================
core_clk insertion, ns              3.64 to 4.75            3.09 to 4.10
core_clk skew, ns                   0.689                   0.646
ddc_clk insertion, ns               3.09 to 3.72            2.63 to 3.22
Gate clock arrival, ns              1.26 to 1.71            1.18 to 1.76
Clock-path slew at ss (limit)       0.585 (1.0)             0.743 (0.220)
Setup at ss, ns                     -0.637 on 53            -0.411 on 9
Slew and capacitance misses         1,040 and 62            211 and 15
Antenna nets                        17                      0
Antenna diodes                      7,626                   4,989
Utilization                         46.2%                   45.5%
==================================  ======================  ======================

7. Open
=======

Insertion, skew and gate windows still miss: the solver's first copy has
sinks up to 1,103 um away, and the copies that hang on the stem and the
east branch slow them, so the east leg's copies arrive at 1.76 ns. The
trunks and routes, laid 800 um apart for the former 1.0 ns limit, break
the 0.220 ns clock-path limit on 236 pins. Setup misses by 0.411 ns in the
solver, slew and capacitance on 211 and 15 pins, without the ECO stage,
whose hold repair would cost the tone link's setup (record E01).
Utilization is 0.5 points over, and the outline may still grow within the
die area goal.
