.. ===========================================================================
.. P07_read_registers.rst    memory read registers beside their dout pins
.. ===========================================================================

==========================================
P07 Read Registers at the Memory Faces
==========================================

Each memory's read data register loads on the rising edge after the
falling edge at which the macro's dout becomes valid, so the path from a
dout pin to its register has half a period. In run F04's sign-off the
worst setup paths (-0.668 ns at ss) were of that kind, from u_xfer3's dout1
through thirteen long-wire buffers to its rdata1 register, which had been
placed in the east of the band; on F05's placement (F04's) the rdata1
registers of u_xfer3 lay between x = 341 and 2,111 um and those of u_target
between x = 1,201 and 2,109 um, at the edge of the soft blockage over the
west leg's rows, while u_xfer0's lay right above its read face.

1. Trial
========

A scratch copy of the post-placement hook moved each read data register,
and the cells between its dout pin and its D pin (the enable mux, two cells
a bit), to the point just outside the macro face nearest to the pin, before
the scan chains were stitched; legalization took them from there. It
moved 642 cells for 224 registers on the seven memories. Placement and the
tree stage ran from F05's floorplan on 4 threads (the flow runs on 12, so
the global placement itself also differs), and a global route alone with
the G05 adjustments ran on the tree database.

====================================  ==============  ==============
Figure                                F05             P07
====================================  ==============  ==============
Setup before repair after the trees   -2.163 ns       -0.059 ns
Setup after that repair               -0.460 ns       +0.079 ns
Hold buffers after the trees          303             403
Detailed placement HPWL               1,901,066 um    2,027,031 um
Global route overflow, 30 iterations  78 (first run)  773
Global route demand                   362,923         393,447
====================================  ==============  ==============

2. Reading
==========

With the registers at the faces the half-cycle read paths meet setup after
the trees, and the worst path left is no longer a memory read. But the
global route overflowed about ten times as many edges, most round the
lower west-leg row (u_xfer2 and u_coef_store, both mirrored, whose read
faces look south onto the band) and over the coefficient store, where the
registers' outputs now leave the face for their loads across the band. The
two runs' global placements differ (thread count), so the trial does not
separate the two causes. The move is not taken into the flow yet: the next
trial keeps it to the upper west-leg row (u_xfer3, u_target), whose
registers were the far ones, and runs at the flow's thread count.
