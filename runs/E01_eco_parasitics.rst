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

eco9 (4 threads) is eco7 with the guides handed on unmarked.

2. Outcome
==========

The extraction in a session of its own removes DRT-1010 on this design's
database, so no tool fault is recorded for it. The stage's repair found
126 slew and 20 capacitance violations by net (1,040 and 63 by pin) and
put in 57 buffers and 65 hold buffers.
