.. ===========================================================================
.. E01_eco_parasitics.rst    ECO stage with parasitics from its own session
.. ===========================================================================

=============================================
E01 ECO Stage with Parasitics from a Session
=============================================

Record F05 found that the ECO stage's detailed route stopped on wires that
it read as neither horizontal nor vertical (DRT-1010) only after the
stage's own extract_parasitics; a route of the routed database with one
wire removed ran clean. The stage now reads a SPEF of each corner that
flow/scripts/eco_extract.tcl writes in a session of its own, with the
kit's OpenRCX rules (max for the slow corner, min for the fast one) and the
kit's contact and via resistances. The trials ran the stage on F05's route
stage database in scratch folders.

1. Runs
=======

eco7 (8 threads). The slack and electrical figures that the stage reads
before repair equal sign-off's on F05:

::

    before  slow  setup   -0.637 ns  hold    0.235 ns
    before  fast  setup    3.250 ns  hold    0.042 ns
    before  tns    -11.442 ns, slew misses 1040, capacitance misses 63
    repair: 193 new or resized cells, 443 nets routed again

The detailed route ran without DRT-1010 to no violation in nine iterations
(6,188, 763, 537, 86, 63, 63, then 5 and 0 after an 18-minute stubborn
pass), 48 minutes for the whole stage up to there. check_antennas then
found 43 nets, repair_antennas put in 349 diodes, and the second detailed
route stopped at once:

::

    [ERROR DRT-0352] Input route guides are congested.

The incremental global route of the antenna repair ends with overflow and
marks its guides congested, as the route stage's global route does. The
stage now hands the guides on unmarked before each detailed route, with
the route stage's hook (flow/scripts/pre_detail_route.tcl).

eco8 (4 threads) tried diodes on the global route before the first
detailed route, as the route stage places them. With every net's global
route in the session, the first round put in 878 diodes, against 349 for
the 43 nets that eco7's detailed route left, so eco8 was stopped and the
stage keeps its antenna rounds after the detailed route.

eco9 (4 threads) is eco7 with the guides handed on unmarked. It ran to the
end: the first detailed route reached no violation as in eco7, the three
antenna rounds put in 349, 99 and 99 diodes and each routed clean again
(1,275 guides handed on unmarked before the second), and 7 antenna nets
were left. The stage's own extraction after the final database was
written gives, at the slow corner:

::

    after   slow  setup   -1.944 ns  hold    0.211 ns
    after   slew misses 536, capacitance misses 18

The slew and capacitance misses fell from 1,040 and 63 to 536 and 18, but
setup fell from -0.637 to -1.944 ns (TNS -10.09 ns). The worst path is the
tone_ready input: repair put a buf_6 of 39 loads (wire8697) between the
port and its input buffer, and the hold repair made that input buffer a
delay cell (clkdlybuf4s15_1, 2.44 ns at a 1.95 ns input slew):

::

    6.600   10.967 ^ input external delay
    0.461   11.428 ^ tone_ready (in)
    1.060   12.488 ^ wire8697/X (sky130_fd_sc_hd__buf_6)
    2.444   14.932 ^ input229/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
    ...
   -1.953   slack (VIOLATED)

2. Outcome
==========

The extraction in a session of its own removes DRT-1010 on this design's
database, so no tool fault is recorded for it, and the stage now runs to
the end. Its repair found 126 slew and 20 capacitance violations by net
(1,040 and 63 by pin) and put in 57 buffers and 65 hold buffers, but it
trades the tone link's setup for them, so the stage stays off by default
(ECO = 0) until its hold repair is kept from the input buffers of ports
with little setup slack. Not read: why repair gave wire8697 39 loads, and
the fast corner after repair, which the stage's after-extraction does not
time.
