.. ===========================================================================
.. C05_inverter_trunks.rst    trunks of inverter pairs, copies on the trunk
.. ===========================================================================

=============================================
C05 Inverter Trunks and Copies on the Trunk
=============================================

Run F06's routed trees broke the 0.220 ns clock-path limit on 236 pins and
reached 4.10 ns on core_clk. The clock report and the tree stage's own
report gave three causes: trunk buffers 800 um apart (0.45 to 0.54 ns of
slew on the routed trunk), middle and driver nets below the copies that
spread over up to 1.1 mm (0.68 ns on the solver's first copy), and gate
copies that stood at their spots and hung on the trunk by their routes, so
that the east branch carried their wire and reached the east leg's copies
at 1.74 ns. The study ran clock_trunks.tcl alone on a placed database
(build/c05/quick.sh, 4 threads, about 6 minutes a trial): q1 and q2 on
F06's placement, the others on run F07's, whose ddc_clk pin moved to the
channel between the first two south-row memories. Its figures are at ss
with placement parasitics.

1. Trials
=========

q1 put each copy on the trunk, at the nearest point whose piece the clock
reaches by the gate's target, with a buffer beside it and a route to its
spot, set the trunk spacing to 400 um, and split every net below the trunk
until its load pins' slew was at most 0.18 ns. The split stalled on 16 nets
at 0.301 ns, because a net of two far loads was split into two buffers that
stood on those loads, pass after pass, and the chains put the leaves at
4.6 to 6.0 ns:

::

    clock_trunks: split pass 2, 16 nets over 0.180 ns, worst 0.301 ns
    ...
    clock_trunks: split pass 5, 16 nets over 0.180 ns, worst 0.301 ns

q2 placed each new buffer on the way to its half's centroid, at most a
quarter of the spacing from the driver: no pin below the trunk was over
0.22 ns (worst 0.181 ns), but nine copies stood on one piece, and routes
from the south edge crossed the transfer tables. q3 let a piece take at
most five copies, let a copy hang on a piece that the clock reaches by
1.52 ns, and routed round memories along the trunk, and the latest leaf fell
to 4.06 ns (xfer0's clk0, whose copy a flat crossing penalty of 2 mm sent to
the stem).

q4 replaced the clkbuf_16 repeaters by a clkinv_8 and clkinv_16 pair 550 um
apart, with the first 350 um from the clkbuf_16 that starts a line, and
charged a crossing point with its route's length along the trunk. Trunk
stages fell from 0.33 to 0.38 ns per 400 um to 0.30 to 0.35 ns per 550 um
(west band line at 798 um: 1.57 ns, against 1.72 ns at 1,023 um in q3).
Its latest leaves (4.0 ns) lay below a Gram copy whose sinks spread over
1.1 mm round a spot that its reach of 600 um allowed. q5 cut the reach to
300 um, let a copy hang on a piece that the clock reaches by 1.57 ns, and
spaced copies on one piece 15 um apart: the latest leaf input fell to
3.08 ns, but copies padded before legalization ended up to 0.04 ns past the
window. q6 pads the gates again after legalization and legalizes once more:
every copy within 1.344 to 1.600 ns, latest leaf input 3.0 ns.

The tree stage of F07 first ran with q6's script and stopped being useful
at once: the stage's repair_clock_inverters cloned the pairs' inverters
next to their loads, and the latest leaf input reached 4.45 ns. The stage's
call is now skipped, since every inverter is half of a pair.

2. Tree stage of run F07
========================

With the call skipped the tree stage took 17 minutes. The clock report on
its database at ss in func:

::

    core_clk+axil_clk   4406    3.401    2.817    0.273
    ddc_clk             2299    3.299    2.706    0.293
    gate table            10    1.588    1.336    0.252  core_clk
    gate gram             26    1.600    1.257    0.343  core_clk
    gate solver           21    1.598    1.251    0.347  core_clk
    gate coef              1    1.407    1.273    0.134  core_clk
    gate lanes             8    1.557    1.216    0.341  ddc_clk
    clock slew         10899    0.208     0.22           clock_core_north_1_pre/A
    FAIL func ss_100C_1v60: ddc_clk insertion 3.299 ns at u_stream_in.beat_data\[55\]$_DFFE_PP_/CLK is over 3.0 ns

The lanes copies 2 to 7 hang on the pieces that the junction buffers drive
(1.03 ns), and one pad (about 0.2 ns) left them below the window's early
end, so they took two and arrive at 1.51 to 1.56 ns against the target of
1.40 ns. The latest core_clk leaf is the memory leaf of xfer3's clk1, whose
copy stands at the band line's last piece inside the window and whose route
covers the rest.

Two later trials changed the copy size. q7 (80 flops a copy on every gate)
put up to six copies on a piece, the core_clk copies reached 1.629 ns and
the latest core_clk leaf input 3.26 ns. Run C05b repeated the tree stage in
build/f07b with 80 flops on the lanes copies only, six copies a piece and
the leaves padded 0.10 ns below the latest: the ddc_clk leaves balanced to
2.992 ns (F07: 3.116) and the core_clk leaves to 3.382 ns (F07: 3.238).
Neither was taken, because F07's global route had started on the first
tree.

3. Before and after
===================

The table compares the tree stages of F06 and F07 at ss in func.

=================================  =================  =================
Figure                             F06 tree stage     F07 tree stage
=================================  =================  =================
core_clk insertion, ns             3.209 to 3.916     2.817 to 3.401
core_clk skew, ns                  0.351              0.273
ddc_clk insertion, ns              2.642 to 3.190     2.706 to 3.299
ddc_clk skew, ns                   0.257              0.293
Gate clock arrival, ns             1.280 to 1.742     1.216 to 1.600
Clock-path slew, worst, ns         0.60 (189 over)    0.208 (none over)
Gate copies                        28                 66
=================================  =================  =================

4. Open
=======

ddc_clk misses its 3.0 ns limit by 0.30 ns before routing. The lanes copies'
pads and their middle level are the cause, and run C05b shows one of the
two remedies. The routed figures of F07 are in record F07. The stage's
repair after the tree left setup at -0.621 ns on three u_xfer3.rdata1
endpoints, whose registers the placement had put in the east leg, driven
through a nand2_1 of 246 fF; the global route stage's repair met setup
(+0.018 ns at the global route estimate).
