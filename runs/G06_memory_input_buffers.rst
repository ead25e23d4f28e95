.. ===========================================================================
.. G06_memory_input_buffers.rst    memory input buffers before global route
.. ===========================================================================

=============================================
G06 Memory Input Buffers and Repair Margins
=============================================

Run F05's layout carried 7,626 antenna diodes (19,083 um2, 1.7 points of
utilization), and sign-off found 1,040 pins over the slew limit and 62 over
capacitance at ss. Counting the diodes by net on F05's final database gives
the cause:

::

    nets with diodes: 876
    diodes 7626, on nets with a macro sink 3906, on nets with >=5 diodes 6755
    net6118 77 1 1 0      (diodes, sinks, macro sinks) u_xfer3 addr0[8]
    net6761 77 1 1 0
    net8485 71 2 2 469

A memory input has 0.06 um2 of gate area in the run-time LEF, so a long
wire into one pin took up to 77 diodes, and 3,906 diodes sat on about 400
nets that end on memory inputs. The same wires set the worst slews
(u_xfer3.u_macro/addr0[8] at 2.64 ns, u_target din0[9] at 3.90 ns), and 786
of the 1,040 slew misses are diode pins. The global route
stage's own repair had found 142 slew and 37 capacitance violations and
fixed them at its estimate; the extracted layout is slower.

1. Changes
==========

Before global route (flow/scripts/pre_global_route.tcl) each memory input
whose driver stands more than 50 um away gets a buf_4 (0.2475 um2 of gate)
just outside the macro face, so that the long wire ends on a cell input.
Repair there and after global route keeps margins of 25% on slew and 20%
on capacitance. A limit of 600 um on wire length was tried as well.

2. Trials
=========

Both trials ran the global route stage on the trees of trial c04a (record
C04) on 4 threads in a scratch folder. g01 stopped at global route on a
buffer that the wire limit had taken from the probe cells (GRT-0029, pin
on met5), because the hook ran before the stage applies its dont-use list;
the hook now applies the list itself. The table compares g02 with F05's
global route stage.

=======================================  ===========  ===========
Figure at the end of the stage           F05          g02
=======================================  ===========  ===========
Memory input buffers                     0            349
Wire buffers (repair), count             797          1,300
Wire buffers, area um2                   10,366       19,828
Hold buffers, area um2                   3,894        3,283
Antenna diodes                           6,706        2,629
Diode area, um2                          16,781       6,579
Standard-cell area with taps, um2        522,082      524,343
Overflow of the first route, edges       78           32
Setup at the estimate after repair, ns   -0.010       +0.002
=======================================  ===========  ===========

The memory buffers and the wire limit together cut the diodes by 61%, but
the wire limit added 503 wire buffers (9,460 um2), about as much area as
all the diodes saved, so the stage's cell area did not fall. The wire limit
is off in run F06 (CAL_MAX_WIRE_LENGTH = 0), while the memory buffers and
the margins stay; with the memory buffers alone F06's global route stage
put in 4,871 diodes (about 12,190 um2), 27% fewer than F05's, so the wire limit
saved about 2,240 diodes (5,600 um2) for its 9,460 um2 of buffers. Slew
and capacitance at sign-off need a routed layout and are in record F06.
