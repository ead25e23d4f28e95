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
targets. The last column gives the figures of run F07, the final run, and
the column of run F06 those of the trial hand-off on that layout, for
comparison only.

============================================  ===================  ========================  =====================
Figure                                        Target               Run F06 (trial)           Run F07 (final)
============================================  ===================  ========================  =====================
Sign-off verdict                              SIGNOFF PASS         SIGNOFF FAIL              SIGNOFF OPEN      
Setup, worst of both modes and corners        0 ns or better       -0.411 ns (func, ss)      -0.367 ns (func, ss)
Hold, worst of both modes and corners         0 ns or better       +0.017 ns (shift, ff)     +0.072 ns (func, ff)
core_clk and axil_clk insertion at ss         3.5 ns or less       4.197 ns                  3.579 ns          
core_clk and axil_clk skew at ss              0.6 ns or less       0.656 ns                  0.540 ns          
ddc_clk insertion at ss                       3.0 ns or less       3.245 ns                  3.831 ns          
ddc_clk skew at ss                            0.5 ns or less       0.281 ns                  0.748 ns          
Clock arrival at the regional gates at ss     1.2 to 1.6 ns        1.241 to 1.842 ns         1.249 to 1.632 ns 
Clock-path slew at ss                         0.220 ns or less     0.803 ns, 242 pins over   0.379 ns, 42 pins over
Flops behind a regional gate                  85% or more          90.6%                     90.6%             
Utilization of the L                          45%                  45.5%                     45.4%             
Static IR drop, worst rail                    2%                   0.041%                    0.041%            
Power at the workload, tt_025C_1v80           none                 81.05 mW                  82.32 mW          
DRC markers, LVS                              none, clean          none, clean               none, clean       
Largest difference of a timing model from     0.050 ns             0.005 ns                  0.005 ns          
the block's own port timing
Port paths not compared                       none                 30                        24                
Time of ``make handoff`` at 4 threads         none                 9 min 35 s                12 min at 2 threads
============================================  ===================  ========================  =====================

The clock figures of run F06 use the SPEF that ``make handoff`` extracts
for each corner. Every timing, power and drop figure rests on the SRAMs'
typical-only views and is an estimate.

4. Known limitations
====================

The items below stand open on the pending list of sign-off or among the
open work of the project. Each is given with the figure of the run that it
names.

==========================  ======================================================================
Item                        Limitation
==========================  ======================================================================
Setup                       -0.367 ns at ss in func on 4 endpoints, the half-cycle read of
                            xfer3's port 1 into registers placed about 1.5 mm from the macro
                            (run F07).
Slew and capacitance        30 pins over the slew limit and 4 over capacitance at ss on a few
                            long nets (run F07), without the repair of the timing ECO stage.
Clock trees                 core_clk insertion 3.58 ns against 3.5 ns, ddc_clk 3.83 ns and
                            0.748 ns of skew against 3.0 and 0.5 ns, two gates' copies up to
                            1.632 ns against 1.6 ns, and 42 clock pins over the 0.220 ns
                            clock-path limit at ss (run F07, section 3).
Timing ECO stage            Off by default. On the layout of run F06 it took setup from
                            -0.411 to -0.246 ns, but its reroutes detoured and the slew and
                            capacitance misses stayed (record E02).
Utilization                 45.4% of the L against 45% (run F07).
Lanes region density        14 of the 123 bins of the lanes region over 65% at placement,
                            77.4% at most (run F07).
Bus clock phase input       The axil_clk phase lengths at a joint reset and at a test_mode
                            change are not visible at the ports and stay unchecked.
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
