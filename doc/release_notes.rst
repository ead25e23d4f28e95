.. ===========================================================================
.. release_notes.rst    release 1.0 of the hand-off set
.. ===========================================================================

=========================================
Calibration Engine Release Notes
=========================================

1. Release 1.0
==============

Release 1.0 delivers the calibration and equalizer-fit engine (cal_engine)
of the phased-array receiver to chip integration. The block is one flat
L-shaped macro on sky130hd with seven SRAMs, clocked at 83.3 MHz (core_clk),
41.7 MHz (axil_clk, divided from core_clk) and 61.44 MHz (ddc_clk), with two
timed modes, func and shift. The Calibration Engine Integration Notes give
the rules of its use, and the Calibration Engine Interface document its
ports and registers.

The hand-off set is built from the final run of ``make signoff``. Its
figures are filled in from that run in section 3. The block is not signed
off, and the misses that stand open are listed in section 4.

2. Hand-off set
===============

``make handoff`` writes the files below into HANDOFF_DIR (build/handoff by
default) from the routed database HANDOFF_ODB.

=====================================  ==================================================
File                                   Contents
=====================================  ==================================================
cal_engine.gds                         layout with the standard cells and SRAMs merged
cal_engine.lef                         abstract, signal pins on met2 and met3, VDD and
                                       VSS on met5, blockages over the L
cal_engine.v                           gate-level netlist with the scan chains, without
                                       supply ports, fill, decap and tap cells
cal_engine_ss_100C_1v60.spef           parasitics, kit rules for maximum RC
cal_engine_tt_025C_1v80.spef           parasitics, kit rules for nominal RC
cal_engine_ff_n40C_1v95.spef           parasitics, kit rules for minimum RC
cal_engine_func.sdc                    constraints of the functional mode
cal_engine_shift.sdc                   constraints of the scan shift mode
cal_engine_func_ss_100C_1v60.lib       timing model, functional mode, slow corner
cal_engine_func_tt_025C_1v80.lib       timing model, functional mode, typical corner
cal_engine_func_ff_n40C_1v95.lib       timing model, functional mode, fast corner
cal_engine_shift_ss_100C_1v60.lib      timing model, shift mode, slow corner
cal_engine_shift_tt_025C_1v80.lib      timing model, shift mode, typical corner
cal_engine_shift_ff_n40C_1v95.lib      timing model, shift mode, fast corner
compare.txt                            the timing models against the block's own port
                                       timing, every compared path
compare.rst                            the same comparison, one row per mode and corner
logs/times.txt                         time of each session
=====================================  ==================================================

Each SPEF is extracted and each timing model written in a session of its
own, with one corner loaded. Each timing model reads the SPEF of its own
corner. The latency and skew of each clock region and the share of gated
flops are given in the integration notes (section 3.2) for the run that
they name, and in section 3 below for the final run.

3. Figures of the final run
===========================

The table lists the figures that the release is judged by, with their
targets. The last column gives the figures of run E03a, the final layout
(the timing ECO stage on the route database of run F07, record E03), and
the column of run F07 those of that run's own final layout, for
comparison.

============================================  ===================  ========================  =====================
Figure                                        Target               Run F07                   Run E03a (final)
============================================  ===================  ========================  =====================
Sign-off verdict                              SIGNOFF PASS         SIGNOFF OPEN              SIGNOFF FAIL (note)
Setup, worst of both modes and corners        0 ns or better       -0.367 ns (func, ss)      -0.432 ns (func, ss)
Hold, worst of both modes and corners         0 ns or better       +0.072 ns (func, ff)      +0.072 ns (func, ff)
Slew and capacitance misses at ss             none                 30 and 4                  none
core_clk and axil_clk insertion at ss         3.5 ns or less       3.579 ns                  3.578 ns
core_clk and axil_clk skew at ss              0.6 ns or less       0.540 ns                  0.541 ns
ddc_clk insertion at ss                       3.0 ns or less       3.831 ns                  3.830 ns
ddc_clk skew at ss                            0.5 ns or less       0.748 ns                  0.747 ns
Clock arrival at the regional gates at ss     1.2 to 1.6 ns        1.249 to 1.632 ns         1.250 to 1.632 ns
Clock-path slew at ss                         0.220 ns or less     0.379 ns, 42 pins over    0.379 ns, 42 pins over
Flops behind a regional gate                  85% or more          90.6%                     90.4%
Utilization of the L                          45%                  45.4%                     45.4%
Static IR drop, worst rail                    2%                   0.041%                    0.041%
Power at the workload, tt_025C_1v80           none                 82.32 mW                  82.31 mW
DRC markers, LVS                              none, clean          none, clean               none, clean
Largest difference of a timing model from     0.050 ns             0.005 ns                  0.005 ns
the block's own port timing
Port paths not compared                       none                 24                        24
Time of ``make handoff`` at 2 threads         none                 12 min                    12 min
============================================  ===================  ========================  =====================

Note: the sign-off run of E03a failed the electrical group only on the
pending row of the electrical misses, under which nothing failed any more;
with the row removed the electrical group alone passes (record E03). Slack
stays open.

Run F08, the later full pass with the xfer3 read registers beside the
macro (record F08), meets the xfer3 read paths but misses setup by
0.214 ns on a solver path and hold by 0.030 ns at ff, and its core_clk
tree reaches 6.11 ns with 2.629 ns of skew behind three clock nets that
the global route took round the solver store; its ddc_clk tree reaches
3.20 ns with 0.469 ns of skew. E03a stays the layout of the hand-off set,
because its hold is met and its core_clk tree is within 0.08 ns of the
insertion limit.

The clock figures use the SPEF that ``make handoff`` extracts for each
corner. Every timing, power and drop figure rests on the SRAMs'
typical-only views and is an estimate.

4. Known limitations
====================

The items below stand open on the pending list of sign-off or among the
open work of the project. Each is given with the figure of the run that it
names.

==========================  ======================================================================
Item                        Limitation
==========================  ======================================================================
Setup                       -0.432 ns at ss in func on 5 endpoints, the half-cycle reads of
                            xfer3's port 1 into registers placed about 1.5 mm from the macro
                            (run E03a; F07 -0.367 ns on 4).
Clock trees                 core_clk insertion 3.58 ns against 3.5 ns, ddc_clk 3.83 ns and
                            0.747 ns of skew against 3.0 and 0.5 ns, two gates' copies up to
                            1.632 ns against 1.6 ns, and 42 clock pins over the 0.220 ns
                            clock-path limit at ss (run E03a, section 3).
Timing ECO stage            On by default. On run F07's layout (E03a) it removed every slew
                            and capacitance miss, but its reroutes took setup from -0.367 to
                            -0.432 ns; its diode prune (E03b) brought misses back on its
                            reroutes and is off (record E03).
Utilization                 45.4% of the L against 45% (run E03a).
Lanes region density        14 of the 123 bins of the lanes region over 65% at placement,
                            77.4% at most (run F07).
Bus clock phase input       The axil_clk phase lengths are checked at zero delay only, by the
                            own phase check inside the design; a sliver of the mux cell is
                            not seen.
Mutant survivors            8 survivors of the mutant draw, both bars met, each with its reason
                            in the Calibration Engine Verification document (section 9).
Register bus in the func    The func timing models have no arcs on the register bus ports,
timing models               because axil_clk is generated inside the block. The chip must time
                            the register bus from the netlist and the SPEF, and the comparison
                            of the models fails on these ports, so ``make handoff`` exits
                            nonzero.
Derates and uncertainty     The timing models carry neither the block's 5% OCV derates nor its
                            clock uncertainty. The chip applies its own (integration notes,
                            section 8.3).
SRAM views                  The SRAMs have a typical view only. The slow and fast corners read
                            renamed copies with a 10% derate, so every figure through an SRAM
                            is an estimate.
Abstract                    The LEF has no antenna figures on its pins. Sign-off checks a
                            macro's LEF against its layout only at the level above, so the
                            block's own abstract is not checked by sign-off in this project.
IR-drop share               The block takes 0.5% of the supply of the 2% limit and leaves 1.5%
                            to the chip (integration notes, section 2.2). The locked limit
                            cannot be tightened in the sign-off configuration, so sign-off
                            holds the block's own drop to the whole 2%, and the share is read
                            from the same figure.
==========================  ======================================================================

5. Rebuilding the set
=====================

The whole set is rebuilt from a clean checkout with the command below,
which runs every stage to GDS, the sign-off command, the project's own
checks on the final layout and the hand-off views.

::

    make signoff

The views alone are rebuilt from a routed database with the command below.
The GDS is taken from beside the database.

::

    make handoff HANDOFF_ODB=<database> HANDOFF_DIR=<folder> HANDOFF_THREADS=4

The target extracts the three
SPEF files, writes the six timing models, the LEF and the netlist, copies
the GDS and the SDCs, and then runs scripts/compare_abstract.py, which
fails the target when a model differs from the block's own timing by more
than 0.050 ns on a compared port path or when a path cannot be compared.
The table gives the time of each step of the trial hand-off on run F06 at
4 threads.

=============================================  ==============
Step                                           Time
=============================================  ==============
LEF and netlist                                12 s
Extraction, one corner                         29 to 46 s
Timing model, one mode and corner              29 to 39 s
Comparison of the models, six sessions         247 s
Whole target                                   9 min 35 s
=============================================  ==============
