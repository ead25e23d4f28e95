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

A second trial, P07b, moved only the upper west-leg row's registers
(u_xfer3 and u_target, 194 cells) and ran on 12 threads like the flow.

====================================  ==============  ==============  ==============
Figure                                F05             P07             P07b
====================================  ==============  ==============  ==============
Setup before repair after the trees   -2.163 ns       -0.059 ns       -0.004 ns
Setup after that repair               -0.460 ns       +0.079 ns       0.000 ns
Hold buffers after the trees          303             403             435
Detailed placement HPWL               1,901,066 um    2,027,031 um    2,002,051 um
Global route overflow, 30 iterations  78 (first run)  773             627
Global route demand                   362,923         393,447         387,730
====================================  ==============  ==============  ==============

2. Reading
==========

With the registers at the faces the half-cycle read paths meet setup after
the trees, and the worst path left is no longer a memory read. But global
route overflowed eight to ten times as many edges: in P07 most round the
lower west-leg row (u_xfer2 and u_coef_store, both mirrored, whose read
faces look south onto the band) and over the coefficient store, in P07b
along the west edge channel (x = 0 to 100 um, y = 700 to 1,100 um) and the
channel on the notch's west edge (x = 1,300 um), the ways out of the west
leg, and round the coefficient store. The placement's
wire grew by 5 to 7%, also in P07b, whose global placement ran on the
flow's thread count, so that it should differ from F05's by the move of 194
cells. The registers' outputs now leave the faces of the west leg for
loads across the band, through the same corridors that limit its global
route (study G01). The move stays an option (CAL_READ_REGISTER_MACROS,
empty in the flow); the read paths of the upper row need room for their
registers that the corridors can serve, or a different side of the macro
toward the band.
