.. ===========================================================================
.. release_notes.rst    releases of the hand-off set
.. ===========================================================================

=========================================
Calibration Engine Release Notes
=========================================

1. Release 1.2
==============

Release 1.2 is the commit whose message begins with "Release 1.2"; its
layout is that of run F12 (record F12), built by ``make finish`` from an
empty build folder with the RTL of commit 324b0da and the ECO stage of
commit 11a1534. The release delivers the calibration and equalizer-fit
engine (cal_engine) of the phased-array receiver to chip integration. The
block is one flat L-shaped macro on sky130hd with seven SRAMs, clocked at
83.3 MHz (core_clk), 41.7 MHz (axil_clk, divided from core_clk) and
61.44 MHz (ddc_clk), with two timed modes, func and shift. The Calibration
Engine Integration Notes give the rules of its use, and the Calibration
Engine Interface document its ports and registers.

Release 1.2 changes the register bus and core handover. Each side reads
the other's handshake registers, which its own reset clears at any
instant, through one sample flop, so that an axil_rst_n or core_rst_n
assertion at any instant takes a command or a target word whole or drops
it (specification, section 7.3). The Interface (section 1.4) now gives
the bus clock edge at which each write is answered, the ninth for a
CONTROL write that issues a command. The documents also state
what each reset does to STATUS and FIT_SPAN, the settings that START_FIT
copies, and the outcome of requests that meet the end of BUSY.

Release 1.1 (the commit whose message begins with "Release 1.1") had the
layout of run E09, and release 1.0 that of run E08. Both carry the earlier
handover. The sign-off command signs the block off (SIGNOFF PASS, also in
its release run); the specification's targets that it does not judge and
that stand open are listed in section 4.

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
targets. The last column gives the figures of run F12, the final layout
(record F12), and the column of run E09 those of release 1.1's layout, for
comparison.

============================================  ===================  ========================  =====================
Figure                                        Target               Run E09 (release 1.1)     Run F12 (final)
============================================  ===================  ========================  =====================
Sign-off verdict                              SIGNOFF PASS         SIGNOFF PASS              SIGNOFF PASS
Setup, worst of both modes and corners        0 ns or better       +0.094 ns (func, ss)      +0.172 ns (func, ss)
Hold, worst of both modes and corners         0 ns or better       +0.035 ns (ff)            +0.036 ns (shift, ff)
Slew and capacitance misses at ss             none                 none                      none
core_clk and axil_clk insertion at ss         3.5 ns or less       5.336 ns                  3.857 ns
core_clk and axil_clk skew at ss              0.6 ns or less       1.868 ns                  0.504 ns
ddc_clk insertion at ss                       3.0 ns or less       3.041 ns                  3.091 ns
ddc_clk skew at ss                            0.5 ns or less       0.304 ns                  0.333 ns
Clock arrival at the regional gates at ss     1.2 to 1.6 ns        1.158 to 1.555 ns         1.143 to 1.563 ns
Clock-path slew at ss                         0.220 ns or less     0.989 ns, 26 pins over    0.232 ns, 4 pins over
Flops behind a regional gate                  85% or more          90.4%                     90.3%
Utilization of the L                          45%                  44.9%                     44.6%
Static IR drop, worst rail                    2%                   0.041%                    0.041%
Power at the workload, tt_025C_1v80           none                 81.95 mW                  81.13 mW
DRC markers, LVS                              none, clean          none, clean               none, clean
Largest difference of a timing model from     0.050 ns             0.004 ns                  0.007 ns
the block's own port timing
Port paths not compared                       none                 24                        24
Time of ``make handoff`` at 4 threads         none                 --                        7 min
============================================  ===================  ========================  =====================

The sign-off command ran on F12's layout from the working tree that
became commit 11a1534 with ``--record`` (SIGNOFF PASS, 29 groups passed) and with
``--release``, in which nothing may be open (SIGNOFF PASS, 30 groups
passed, the record group among them, from the checkout of commit 2e64370,
whose sign-off inputs equal the release commit's but for the wording of
one pending row). The targets
that sign-off does not judge and that the project's own scripts measure
are the open items of section 4.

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
Setup and hold margins      Met in both modes at every corner, by 0.172 ns of setup at ss (the
                            tone_ready input into the sequencer's state register) and 0.036 ns
                            of hold at ff (a target word register into target_load), both
                            small against the 0.36 ns of uncertainty at ss (run F12).
Clock trees                 core_clk insertion 3.857 ns against 3.5 ns (skew 0.504 ns, met),
                            ddc_clk 3.091 ns against 3.0 ns (skew 0.333 ns, met) and one table
                            gate copy at 1.143 ns against 1.2 ns (run F12, record F12). The
                            tree stage pads every leaf to the latest one, the read registers
                            of xfer3 at the north edge of the west leg. Run F14, with smaller
                            lanes gate copies, a pad trim and the lanes band blockage, met the
                            ddc_clk limit (2.812 ns) but took core_clk to 4.118 ns (record
                            F14).
Clock-path slew             Misses of the SDC's clock-path limit of 0.22 ns, under the names
                            below. On the delivered layout (run F12):
                            cal_engine:electrical:slew/func/ss_100C_1v60 and
                            cal_engine:electrical:slew/shift/ss_100C_1v60, 4 pins over, worst
                            clock_ddc_west_1_pre/A 0.232 ns, all on the ddc_clk west trunk piece;
                            cal_engine:electrical:slew/func/tt_025C_1v80 and
                            cal_engine:electrical:slew/shift/tt_025C_1v80, no pin over; none at ff
                            (record F12). The settings of the later flow, off by default, gave
                            more: after the ECO stage's main pass run F18 has 8 pins over at ss in
                            func, all on a core_clk trunk piece that a clkinv_16 drives, 0.2205 to
                            0.2249 ns, which the ECO stage cannot repair (record F18). Run F19,
                            which also sets the trunk repeaters 500 um apart, reads 0.190 ns at
                            most on its placement estimate and 7 pins over at ss on its global
                            route's (0.243 ns), and is not routed (record F19).
Timing ECO stage            On by default, in three passes (clock, main, hold). Each pass and each
                            route session loads its database with a placeholder SDC and reads one
                            SDC: read over a written SDC, the flow SDC deleted reference-pin input
                            delays that OpenSTA still indexes, and runs F15 and F18 stopped with
                            ORD-2018 (record F19). F12's ECO stage ran before that change. The
                            main and hold passes read their SDC after the extracted parasitics, so
                            that the port budgets take their reference pins on the routed trees;
                            on F12's route database its main pass read -0.017 ns of setup before
                            its repair, and sign-off read +0.172 ns after it (record F12).
Size                        Two demodulation lanes, 57,202 synthesized cells, against the
                            requirements' estimate of about 36,000 cells with four lanes; each
                            tone takes two dwells. The locked ceiling of 72,000 cells and the
                            die-area goal are met (specification, section 8.1).
Lanes region density        20 of the 129 bins of the lanes region over 65% at placement,
                            78.8% at most (run F12). The lanes band blockage of run F14 gave 4
                            of 128 and 72.9%, and the density cap after legalization of runs
                            F18 and F19 none of 129 (64.3% at most), on layouts that are not
                            delivered (records F14, F18 and F19).
Netlist simulation of the   In a zero-delay simulation of a netlist the divided clock rises
register bus                after the core_clk flops, so a command write is answered at the
                            seventh bus clock edge instead of the ninth. The RTL and the timed
                            chip answer at the ninth (Interface, section 1.4).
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
checks on the final layout and the hand-off views. From a clean checkout
of commit d8f8c70 it rebuilt F12's final database bit for bit (run F13).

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
