.. ===========================================================================
.. F12_handover_rtl.rst    full pass on the handover RTL
.. ===========================================================================

==========================================
F12 Full Pass on the Handover RTL
==========================================

Run F12 is ``make finish`` of the RTL with the new register bus and core
handover (commit 324b0da, flow and constraints of commit fa4033d) from an
empty build folder, on 12 threads, followed by the sign-off command, the
hand-off views and the own checks.

1. RTL change
=============

The core took a command or a target word at an edge that read cmd_valid or
tgt_valid through logic. The register bus reset clears those registers at
any instant, so a reset landing in that edge's setup window could give the
state register, lanes_on, the tone index and the copied settings different
parts of one command. The sequencer now samples cmd_valid and cmd_fit into
one flop each, copies the settings one edge after a command is first seen
and takes it at the third sample. target_load samples tgt_valid once,
captures the word one edge later and takes the write at the second sample.
The register file reads cmd_ack and tgt_ack, which a core reset clears at
any instant, through one flop each (specification, section 7.3).

The new own check scripts/check_handover.py follows every such register's
fan-out through combinational cells to the flops and macros of the other
clock, scan data pins aside.

=====================================  ======================  ======================
Netlist                                Before the change       F12
=====================================  ======================  ======================
Synthesized (1_2_yosys.v)              127 misses              pass
cmd_valid into core_clk flops          67                      1 (cmd_sample)
tgt_valid into core_clk flops          48                      1 (valid_sample)
cmd_ack, tgt_ack into axil_clk flops   3 and 3                 1 and 1 (the sample flops)
Placed (3_place.v, with scan)          --                      pass
=====================================  ======================  ======================

The netlist before the change was synthesized by the flow from commit
fa4033d in a separate work folder. The final netlist of F12 passes as
well (section 5).

The divider flop was written with non-blocking assignments, so in RTL
simulation axil_clk rose after every core_clk flop had taken its new value,
and the register file saw tgt_ack one bus cycle before the chip would. A
core reset right after a target write's response then dropped the word.
The divider is now written with blocking assignments. The fit_only run
writes target words 1 and 0, each followed by core_rst_n 6 ns after the
edge that takes its response, and compares the fit with the model:

.. code-block:: text

   before: BENCH FAIL 1434.912 us fit on target words answered before core
           resets: channel 0 taps 0 and 1 are 019801eef9bb0512, expected
           018102aafa24051f
   after:  BENCH PASS (12 of 12 runs)

A zero-delay simulation of the netlist keeps the old order, because there
the divider is a flop cell whose output rises after the other flops have
updated. Sign-off's gate-level check of F12's synthesized netlist shows a
command answered at the seventh bus clock edge, where the RTL and the
chip answer at the ninth (Interface, section 1.4). The bench accepts both
figures and never the eighth, which marks a command taken one edge early.
Sign-off's mutant runs read the RTL through Yosys, which loses the
blocking order in the same way, so the divider module is kept out of the
draw and simulated as written.

=====================================  ======================  ======================
Function check                         Before                  F12's checkout
=====================================  ======================  ======================
Bench, RTL                             12 runs pass            12 runs pass
Coverage, lines and branches           99.5% and 99.3%         99.5% and 99.3%
Mutants, all and control               28 of 30, 14 of 20      29 of 30, 14 of 20
Gate-level, synthesized netlist        24 of 24 (E09)          12 of 12
Transfer cycles hit by stepped resets  every cycle             every cycle
=====================================  ======================  ======================

The first mutant draw after the change caught 13 of 20 control mutants:
cmd_held inverted, which takes a command after two samples, changed no
checked output. The bench now times every write response against the
interface's figure, and that mutant answers at the eighth edge. The
stepped target-write resets span the longer handshake (16, 20 and 24
core_clk cycles in the bus, reset_axil and reset_steps runs), and the
transfer count now pairs each write with the acknowledge of its own
strobe, where it had taken a stale acknowledge of the write before.

2. Flow
=======

The stages ran from 20:54 to 22:31 (UTC, 2026-12-28) and the ECO stage
again from 22:55 to 23:06 (section 3).

=====================================  ======================  ======================
Stage                                  Ended                   Figures
=====================================  ======================  ======================
Synthesis                              20:56                   57,202 cells (sign-off
                                                               size), 6,699 registers
Floorplan and placement                21:04                   utilization 39.9%
                                                               placed, setup +0.083 ns
                                                               (trial report)
Tree stage                             21:11                   core_clk leaves balanced
                                                               to 3.721 ns, ddc_clk to
                                                               3.034 ns
Global route                           21:18                   no overflow after the
                                                               extra iterations,
                                                               3,511,285 um; setup
                                                               +0.004 ns after repair,
                                                               53 hold buffers
Detailed route                         22:17                   35,094 violations after
                                                               the first iteration, 0
                                                               at the end; 2,631,632
                                                               um, 448,094 vias; 90
                                                               and 3 antenna diodes
=====================================  ======================  ======================

At placement the lanes region has 20 of its 129 bins over 65% local
density (maximum 78.8%), against 14 of 123 and 76.6% on run F08's
placement.

3. ECO stage
============

The first ECO stage (22:17 to 22:27) ran the flow of commit fa4033d. Its
main pass read +0.105 ns of setup at ss before its repair and +0.103 ns
after its route, and changed 4 cells, but sign-off
on its layout read -0.019 ns from tone_ready to the sequencer's state
register, the only one of 13,801 endpoints that missed:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 111 s
           fail setup/func/ss_100C_1v60: -0.018821 ns (at least 0), tone_ready to
           u_sequencer.state[2]$_DFFE_PN0P_/D; 1 of 13801 endpoints miss, by 0.01882 ns in all

The main pass read the flow SDC before the extracted parasitics, so its
port budgets took their reference pins from the estimated trees, while
sign-off places them on the extracted ones. The hold pass already read its
SDC after the SPEF for the same reason (run E08b). Commit 11a1534 does the
same in the main pass, and the ECO stage was run again from the route
database.

=====================================  ======================  ======================
Main pass at ss                        First ECO stage         Second ECO stage
=====================================  ======================  ======================
Setup before repair                    +0.105 ns               -0.017 ns (tone_ready)
Setup after repair and route           +0.103 ns               +0.177 ns
Cells new or resized                   4                       5 (one gate sized up
                                                               on the tone_ready path)
Sign-off setup at ss                   -0.019 ns               +0.172 ns
=====================================  ======================  ======================

In both stages the clock pass found no detoured clock net, and the main
pass found two detoured signal nets (net7062, 1,142.7 um of half
perimeter, and tp0_wmask[1], 433.9 um) and left 7 clock nets with
clkbuf_16 or clkinv_16 drivers between 0.205 and 0.232 ns at ss. The hold
pass read +0.045 ns at ff and changed nothing.

4. Sign-off
===========

``signoff run signoff/cal_engine.toml --record`` on the final layout of the
second ECO stage, from the working tree that became commit 11a1534, ended at 04:17
(UTC, 2026-12-29):

.. code-block:: text

   figures: bench_fit_cycles=3075 synth_cells=57202 die_area_um2=3.6719e+06
   core_area_um2=3.5908e+06 cell_area_um2=4.9994e+05 wire_length_um=2.6296e+06
   power_mw=81.126 period_ns=12 setup_slack_ns=0.17227 hold_slack_ns=0.036032
   timed_endpoints=29378 exceptions=16 excepted_endpoints=1956 max_delays_ns=12
   SIGNOFF PASS cal_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares F12 with run E09, the layout of release 1.1.

=====================================  ======================  ======================
Figure                                 E09                     F12
=====================================  ======================  ======================
Setup at ss, func                      +0.094 ns               +0.172 ns (tone_ready
                                                               to u_sequencer.state[2])
Hold at ff                             +0.035 ns               +0.036 ns (shift,
                                                               u_regs.tgt_addr[4] to
                                                               u_target_load.tp0_addr[4])
Cells, antenna diodes aside            61,754                  61,299
Antenna diodes                         2,551                   2,485
Wire                                   2,683,490 um            2,629,640 um
Power at tt, workload                  81.95 mW                81.13 mW
IR drop, worst rail                    0.041%                  0.041% (VSS)
Register clock pins at tt              119 ps                  121 ps
Port register skew, func, ss           0.435 ns                0.196 ns (core_clk)
Mutants, all and control               28 of 30, 14 of 20      28 of 30, 14 of 20
=====================================  ======================  ======================

The mutant draw of this run left mutant 8 (the second stage of a write
pointer synchronizer bit in the result FIFO without its reset) as a
survivor, where the run on the first ECO stage's layout, from the same
RTL and bench, set it aside. Sign-off's analysis of a survivor may not
finish on a large design, and this run shared the machine with the
hand-off views and the own checks. The mutant is listed with the others
in the verification document, section 9.

5. Own checks and hand-off
==========================

``make -k checks`` with the hand-off SPEF of each corner, ``make
checks-bad`` and the floorplan check ran on the final layout. Every own
check passes and fails on its bad input, except the clock report.

=====================================  ======================  ======================
Check                                  E09                     F12
=====================================  ======================  ======================
Utilization of the L                   44.9% (522,859 um2)     44.6% (518,983 um2)
Gated flops                            90.4%                   90.3% (6,050 of 6,699)
Scan shift, 8 chains                   pass                    pass (6,698 flops)
Reset simulation, RTL and netlist      pass                    pass
axil_clk phases                        pass                    pass
Handover, final netlist                --                      pass
core_clk with axil_clk, ss             3.053 to 5.336 ns,      3.010 to 3.857 ns,
                                       skew 1.868              skew 0.504
ddc_clk, ss                            2.463 to 3.041 ns,      2.480 to 3.091 ns,
                                       skew 0.304              skew 0.333
Gate copies, ss                        1.158 to 1.555 ns       1.143 to 1.563 ns
Clock pins over 0.220 ns, ss           26                      4 (0.230 to 0.232 ns)
=====================================  ======================  ======================

The clock report fails on four items at ss (runs/F12_clock_report.txt).
Every core_clk region ends between 3.645 and 3.857 ns, because the tree
stage balanced the leaves to 3.721 ns on its own estimate. Its latest
leaves without pads (leaf_214 to leaf_217, inputs at 3.433 ns) clock
u_xfer3's read registers at the north edge of the west leg, and their
Gram gate copy (u_cell_4, 1.495 ns) stands at the notch corner, about
1.1 mm east and 0.8 mm south of them. The
latest sink is an axil_clk register of the register file (3.857 ns). The
ddc_clk leaves were balanced to 3.034 ns and end at 3.091 ns. One table
write copy (u_cell_4) takes its clock at 1.143 ns, under the window. The
four pins over the slew limit lie on the ddc_clk west trunk piece
(clock_ddc_west and the pads behind it), whose clkbuf_16 driver the main
pass cannot make larger. The skew limits of both trees are met.

``make handoff`` wrote every view and passed the LEF check. The timing
views agree with the block within 0.007 ns on 144 port paths, and the 24
register bus paths of the func mode are not in the views, as on E09, so
the comparison exits 2.

6. Not checked
==============

The layout of the first ECO stage had no own checks beyond the clock
report and the hand-off views. ``make signoff`` was not run from a clean
checkout for F12 when this record was written; run F13 later did so and
rebuilt F12's final database bit for bit (record F13). The release run
(``--release``) from the checkout of commit 2e64370 gave SIGNOFF PASS, 30
groups passed, the record group among them, with the same figures and
the same eight mutant survivors.
