.. ===========================================================================
.. E10_direct_clock_guides.rst    ECO probe: direct guides for clock nets
.. ===========================================================================

==============================================
E10 Direct Guides for Rerouted Clock Nets
==============================================

Record E09 found the core_clk tree's latest sinks (5.336 ns at ss) behind
net_clock_leaf_119_pad_6778234, a net between two leaf balance pads 27 um
apart that the ECO stage's main pass routed again with 228 um of wire. Run
E10 finds why and tries one fix on E09's own database: the main pass's
database before its route session (6_0_eco_main_before_route.odb of
build/e09), copied to build/eco_g, and the route session of commit e257211
(flow/scripts/eco_route.sh) on 4 threads.

1. Cause
========

The main pass's clock slew step made the net's load,
clock_leaf_119_pad_6788240, a clkbuf_2, and legalization moved it 18.9 um
east, so the net lost its wires. The pass's global route, which routes the
nets without wires, then gave it guides that run from the driver's gcell
west on met3, 90 um north on met4, east on met3 and back south (145 um across, against 27 um across its
pins), in the gcell row just above the solver store's north face; the
route stage's guides for the same net had been one row on met3. The
detailed router followed them. Seven other clock nets of that pass's 606
rerouted nets had guides 50 um or more wider than their pins:

================================  ======  ===========  ========  ========
Net (E09 main pass)               Pins    Guides       Wire E09  Wire E10
================================  ======  ===========  ========  ========
net_clock_leaf_10_pad_2997856     11.4    96.6         13.3      13.3
net_clock_leaf_119_pad_6778234    27.7    144.9        228.1     33.0
net_clock_leaf_142_pad_7828339    15.2    69.0         85.2      15.7
net_clock_leaf_244_pad_11148671   20.9    89.7         22.9      23.5
net_clock_leaf_249_pad_11388695   19.8    89.7         21.6      18.6
net_clock_leaf_10_pad_17339290    22.8    117.3        98.7      28.6
net_clock_leaf_241_pad_18039360   22.3    96.6         23.6      22.6
net_clock_leaf_389_pad_18459402   15.2    69.0         17.4      20.5
================================  ======  ===========  ========  ========

All lengths in um: pins and guides are half perimeters of their boxes,
wires the routed length (odb's getLength) on E09's final database and on
E10's 6_1_fill.odb. Three of the eight followed the detour in E09.

2. Fix
======

flow/scripts/eco_clock_guides.tcl, sourced by the ECO passes after their
global route: a clock net among the pass's rerouted nets whose guides span
more than CAL_ECO_CLOCK_GUIDE_DETOUR (50 um) beyond its pins' box loses
its guides and gets one box, the pins' box grown by one gcell (6.9 um), on
each routing layer from li1 to met4. In E10 the same script was sourced on
E09's main-pass database before the route session, and gave the eight nets
above direct guides.

3. Result
=========

================================  ===========================  ===========================
Main pass route session           E09                          E10
================================  ===========================  ===========================
First route, violations by        1,150, 397, 312, 61, 13,     1,132, 388, 316, 73, 5,
iteration                         11, 11, 0                    3, 3, 0
Antenna rounds, each routed to 0  1 (3 nets)                   1 (3 nets)
Setup after it, ss (flow SDC)     +0.094 ns                    +0.093 ns
Hold after it, ss / ff            -0.815 / -0.316 ns           +0.074 / -0.070 ns
Slew and capacitance misses       0, 0                         0, 0
================================  ===========================  ===========================

The session took 52 minutes on 4 threads (E09's, on 8: 28). The hold
misses that E09's hold pass mended with eight cells came from the detoured
pad net; the ff miss left in E10 was not read. Figures are the session's
own lines with both corners loaded and the flow SDC.

4. Not checked
==============

E10 ran the main pass's route session only: neither the hold pass nor
sign-off was run on its result, and the clock tree's latency and slew on
it were not read. The commit of this record makes the script part of
every ECO pass; run F11 is its first full use.
