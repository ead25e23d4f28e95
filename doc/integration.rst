.. ===========================================================================
.. integration.rst    notes for chip integration
.. ===========================================================================

=========================================
Calibration Engine Integration Notes
=========================================

1. Placement in the chip
========================

The block is an L-shaped hard macro. The beamformer's equalizer bank sits in
the notch at the north-east corner, and the tap link pins lie on the notch's
two inner edges so that the equalizer bank can take them with short wires.
The handshake and tap_addr start at the notch corner on its west inner edge,
and tap_data[0] to tap_data[63] start at the corner on its south inner edge,
4 um apart.
The sample stream enters on the west edge, the tone link leaves on the north
edge of the west leg toward the front-end controller, and the register bus,
the bus clock phase, both clock pins, the resets and the test pins are on the
south edge.

Signals inside the block route on met1 to met4. The power grid uses met4 and
met5, and the chip's met5 straps join the block's met5 straps over its whole
area. Every SRAM is counted at 5 mW in the static IR-drop analysis of the
block.

2. Clocks
=========

core_clk (83.3 MHz) and ddc_clk (61.44 MHz) are asynchronous and enter on
the south edge. The register bus runs on axil_clk, which the block divides
from core_clk at the root of its core tree. The bus master's clock must be
divided by two from core_clk as well, and the chip drives axil_phase from
the master's divider: high in the core_clk cycle before each rising edge of
the master's clock, which is the divider's next state. The block aligns
axil_clk to it and holds the register bus in reset until the alignment holds,
so both resets may be released at any time, while the master runs or before
its clock starts.

The master's divider runs ahead of the master's registers by their clock
insertion, so axil_phase reaches the block before its mean core_clk arrival
and must be delayed on the chip to meet its minimum input delay (section 5).
The master must have no transfer in progress across a stop, a start or a
slip of its clock, and a phase change or a phase error of axil_phase resets
the register file. The Calibration Engine Interface document (section 1.6)
gives the rule, the master's idle span and the budget, and the specification
(section 7.1) gives the cycles after which the register bus accepts requests.

In shift mode (test_mode = 1, scan_en = 1) both clock pins carry the 25 MHz
scan clock, and axil_clk follows core_clk. test_mode changes only during a
joint reset of core_rst_n and axil_rst_n, while core_clk is low (Calibration
Engine Interface, section 1.5).

3. Resets
=========

Each reset is asynchronous and active low, and must be held for at least 48
core_clk periods with the clocks running. A core or ddc reset alone ends a
sweep, and the register file keeps its settings. The ddc reset also restarts
the sample instant count, so the synthesizer's phase reference must restart
with it.

4. Sample stream and synthesizer
================================

The synthesizer must be phase-coherent with the sample stream, as the
Calibration Engine Interface document states in its integration section:
at sample instant n its tone has the phase of the tone word times n, plus a
fixed offset. The stream must keep running during a sweep. s_axis_tready
falls only when beats arrive out of group rotation during a dwell, and only
while ddc_rst_n is asserted otherwise.

5. Port budgets
===============

The table gives the external share of each interface's clock period that
the block's timing assumes (the input or output delay maximum) and the
minimum delay, both counted from the mean clock arrival at the block's port
registers. The chip must deliver inputs and take outputs within these
limits.

===================  =========  ===============  =======  ====================
Interface            Clock      External budget  Minimum  Period
===================  =========  ===============  =======  ====================
Sample stream        ddc_clk    6.5 ns           0.0 ns   16.276 ns
Tone link            core_clk   6.6 ns           0.0 ns   12.0 ns
Tap link             core_clk   4.8 ns           0.0 ns   12.0 ns
Register bus         axil_clk   12.0 ns          0.0 ns   24.0 ns
Bus clock phase      core_clk   7.0 ns           0.0 ns   12.0 ns
===================  =========  ===============  =======  ====================

The bus clock phase leaves the master's divider about the master's clock
insertion before the block's mean core_clk arrival, so the chip must delay
it by about that insertion at ff to meet its minimum. The Calibration Engine
Interface document (section 1.6) derives both limits.

6. Hand-off views
=================

The block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners in each mode, the gate-level netlist, SPEF and the SDC of each mode
(func and shift). The Liberty views rest on the SRAMs' typical-only models,
so their SRAM arcs are estimates.

7. View files
=============

The views are written from the routed database by ``make handoff`` into
build/handoff. Every timing view is written in an OpenROAD session of its
own, with one corner loaded, because with several corners in one session the
fast view takes the slow corner's clock-to-output and hides hold misses at
the chip. The files are listed in the table below.

==============================  ======================================  ==========================================
File                            Contents                                Made by
==============================  ======================================  ==========================================
cal_engine.gds                  layout with the cells and SRAMs merged  copy of the flow's final GDS
cal_engine.lef                  abstract with the signal pins on met2   write_abstract_lef -bloat_occupied_layers,
                                and met3, VDD and VSS on met5, and a    blockages cut back from the bounding box
                                blockage on every occupied layer        to the L
cal_engine.v                    gate-level netlist without supply       write_verilog, fill, decap and tap cells
                                ports                                   removed, antenna diodes kept
cal_engine_<corner>.spef        parasitics of the signal nets           copy of the flow's SPEF, or OpenRCX with
                                                                        the platform's extraction rules
cal_engine_<mode>_<corner>.lib  timing model of one mode at one corner  write_timing_model with propagated clocks
cal_engine_<mode>.sdc           constraints of the mode                 copy of the block's SDC
==============================  ======================================  ==========================================

Each corner reads the Liberty files in the table below. The SRAMs have a
typical view only, so each corner reads a renamed copy of it.

==============  ==================================  ==========================
Corner          Standard cells                      SRAMs
==============  ==================================  ==========================
ss_100C_1v60    sky130_fd_sc_hd__ss_100C_1v60.lib   typical view, slow copy
ff_n40C_1v95    sky130_fd_sc_hd__ff_n40C_1v95.lib   typical view, fast copy
tt_025C_1v80    sky130_fd_sc_hd__tt_025C_1v80.lib   typical view
==============  ==================================  ==========================

The timing models are written from a copy of the mode's SDC without
set_driving_cell, because write_timing_model would count the driving cell of
every input, the clock ports' included, into each arc. The chip's own
drivers and loads apply at the top. The models carry neither the port delays
nor the OCV derates of the SDC, so the chip must apply its own derates to
the block. Arcs include the block's clock insertion delay.

The platform's extraction rules hold one process corner, so the three SPEF
files are equal and only the cell delays change from corner to corner.

The register bus has no arcs in the func views. axil_clk is generated
inside the block, on the test clock mux after the divider, and
write_timing_model relates arcs only to clocks on ports, so the register bus
ports and the scan port pair of the axil_clk chain stay untimed there. The
chip must time the register bus from the netlist and the SPEF. In the shift
views these ports are timed on the scan clock. VDD and VSS appear in every
Liberty view as input pins without arcs.

The SDC files read the port budget procedures of the sign-off tools
(at_mean_arrival), which the chip's timing runs must provide as well.

A database that is not routed gives views with ideal clocks and parasitics
estimated from placement, and the header comment of each Liberty and SPEF
file says so. Such views serve to try out the chip's flow and are not for
delivery.
