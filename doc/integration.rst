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

1.1 Outline and keep-out
------------------------

The outline of the layout of runs F04 and F05 is given below in die
coordinates, with the origin at the south-west corner. The LEF abstract is
the reference for the chip.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Die bounding box                    2,170.3 x 1,675.5 um (3.636 mm2)
Core bounding box                   2,150.0 x 1,653.8 um, about 10 um inside
                                    the die on every edge
Notch                               north-east corner of the box, from
                                    x = 1,310.5 um and y = 848.6 um to the
                                    box corner (859.7 x 826.9 um)
Signal routing                      met1 to met4
Supply straps                       met4 and met5
Signal pins                         met2 on the south, north and notch south
                                    edges, met3 on the west and notch west
                                    edges, 1 um deep
==================================  ==========================================

The notch lies outside the die, so it holds no shape of the block on any
layer and the equalizer bank can take it whole. Over the L the abstract
blocks every layer that the block uses, met5 included, apart from the pins.
The chip therefore routes no signal over the block and reaches every pin
from outside the die edge.

1.2 Power grid
--------------

The supply pins are VDD and VSS, both on met5. The grid of the block is
listed below (flow/scripts/pdn.tcl). Offsets are taken from the south-west
corner of the core, and each net has one strap in every pitch, with VDD and
VSS alternating.

=====  ==========  ========  =========  =========  =======================
Layer  Direction   Width um  Pitch um   Offset um  Connects
=====  ==========  ========  =========  =========  =======================
met1   horizontal  0.48      row pitch             cell rails
met4   vertical    1.60      54.28      13.57      met1 rails, met5
met5   horizontal  1.60      27.20      13.60      met4, the chip's straps
=====  ==========  ========  =========  =========  =======================

The met5 straps also pass over every SRAM and connect to its met4 vccd1 and
vssd1 rails. They are the supply pins of the abstract, so the chip's met5
straps must lie on them, and the two join over the whole area of the L.

The static IR-drop limit is 2% of the supply on each rail. The block's
share of it is the drop from its met5 pins to its cells, which sign-off
holds to that limit with every SRAM counted at 5 mW. The layout of run F05
gives 0.041% (0.73 mV), fed over the met5 pins. The drop in the chip's grid
up to those pins adds to the block's own, so the chip must count both
against its budget. Sign-off of run F05 gives a power of 77.0 mW at
tt_025C_1v80, of which 48.5 mW is in the SRAMs.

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

The core_clk pin sits in the street between xfer1 and the solver store, and
the ddc_clk pin at the south-west corner, where the ddc_clk trunk starts.
The block's timing assumes that a sky130_fd_sc_hd__buf_4 drives every input,
the clock pins included. The insertion delay at every flop and SRAM clock
pin is given below at ss_100C_1v60 in functional mode, with the routed
figures of run F05, which miss both insertion limits and the core_clk skew
limit.

==================  ================  ==========  ==================  ==========
Clock               Insertion limit   Skew limit  F05 insertion       F05 skew
==================  ================  ==========  ==================  ==========
core_clk, axil_clk  3.5 ns            0.6 ns      3.64 to 4.75 ns     0.689 ns
ddc_clk             3.0 ns            0.5 ns      3.09 to 3.72 ns     0.285 ns
==================  ================  ==========  ==================  ==========

3. Resets
=========

The three resets are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in every domain that it reaches.
Each must be held asserted for at least 48 core_clk periods (576 ns) with
the clocks running, alone or together.

Apart from the rule for the register bus clock in section 2, the engine
sets no order between the resets. Both sides of every crossing between
ddc_clk and core_clk are cleared by either core_rst_n or ddc_rst_n, and
neither side moves until it sees the other out of reset. What each reset
does alone is given below.

==========  ================================================================
Reset       Effect alone
==========  ================================================================
core_rst_n  Ends any sweep or fit, with BUSY and SENDING cleared. tone_valid
            and tap_valid stay low while it is asserted. Beats on the sample
            stream are accepted and dropped, so the sample instant count
            keeps running. The register file keeps its contents and
            axil_clk keeps running. A CONTROL write that issues a command is
            answered only after the reset ends.
ddc_rst_n   Ends a sweep with DDC_ERROR set and BUSY cleared. s_axis_tready
            is low while it is asserted and rises on the first ddc_clk edge
            after it ends. The sample instant count restarts, so the
            synthesizer's phase reference must restart with it. A tone
            request that is held stays valid through the reset.
axil_rst_n  Restores the register reset values. A running sweep or fit goes
            on with the settings copied at its start. The register bus
            accepts nothing while it is asserted, and a command or target
            write in flight is taken whole or dropped.
==========  ================================================================

In shift mode the reset synchronizers are bypassed and the reset pins reach
every flop directly, so the resets must stay released while the chains
shift.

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

Every port has a minimum delay of 0 ns, so the block assumes that the
chip's inputs change no earlier than the clock edge at its port registers
and that the chip's receivers need no hold time past that edge. The block's
timing also assumes a load of 10 fF on every output. In functional mode
each scan port is timed on the clock of its own chain with 30% of the
period outside the block (3.6 ns on core_clk, 4.883 ns on ddc_clk and
7.2 ns on axil_clk).

The ports meet the block's registers as listed below (rtl/).

=============  =========================================  =============================================
Interface      Outputs                                    Inputs
=============  =========================================  =============================================
Sample stream  s_axis_tready from a flop                  tdata and tuser into the input register or the
                                                          skid buffer through one mux, tvalid through
                                                          the accept logic into the same registers and
                                                          s_axis_tready
Tone link      tone_data and tone_valid from flops        tone_ready into tone_valid and the sequencer
                                                          state register
Tap link       tap_data, tap_addr and tap_valid from      tap_ready through one gate into each of three
               flops                                      flops (tap_valid, stall_seen, last_accepted)
Register bus   every ready, valid and rdata output from   awaddr, wdata and wstrb into capture
               a flop, bresp and rresp tied to OKAY       registers, araddr through the read decode
                                                          into s_axil_rdata, valid and ready inputs
                                                          through the handshake logic
Scan           scan_out from the last flop of its chain   scan_in into the first flop of its chain,
               through buffers only                       through buffers only
=============  =========================================  =============================================

6. Scan test
============

Full scan uses 8 chains, each in one clock domain, and none ends on the
first stage of a synchronizer. The chains are listed below with their
lengths in run F04, whose placement run F05 took over (6,678 flops in
both). The divider flop is the one flop left off the chains, because its
output is the register bus clock.

=======  =========  ===============================  ======
Chains   Domain     Pins                             Flops
=======  =========  ===============================  ======
0 to 3   core_clk   south edge, street               1,053 each
4 to 6   ddc_clk    south edge, south-west corner    767, 767 and 765
7        axil_clk   south edge, street               167
=======  =========  ===============================  ======

The chains are stitched after placement, so their order exists only in the
delivered netlist, and test patterns must be generated from it. A shift
runs as follows.

1. Hold the resets released and set test_mode = 1 and scan_en = 1. The
   divider and the reset synchronizers are bypassed, and every clock gate
   is open.
2. Drive core_clk and ddc_clk from one 25 MHz scan clock. The two trees are
   not balanced against each other, which no chain sees, because no chain
   crosses between them.
3. Present scan_in and take scan_out within 12 ns of the 40 ns period on
   each side, counted from the mean clock arrival. The functional inputs
   are held still by the tester and have the same budget.

Capture is not a timed mode, so the hand-off views cover shift and
functional operation only.

7. Hand-off views
=================

The block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners in each mode, the gate-level netlist, SPEF and the SDC of each mode
(func and shift). The SRAMs have a typical view only, and the slow and fast
corners read renamed copies of it, with the SRAM arcs derated by 10% each
way in the SDCs in place of corner data. The figures that rest on it are
estimates, and they are listed below.

==========================================  ====================================================
Figure                                      Reason
==========================================  ====================================================
Setup and hold of every path through an     SRAM arcs at ss and ff are typical arcs with the
SRAM (run F05 worst setup, -0.637 ns on     derate
u_xfer3 dout1 into rdata1)
SRAM arcs of the hand-off Liberty views     as above
Clock insertion and skew at the SRAM clock  SRAM pin capacitance is the typical value at every
pins, and net delays into SRAM inputs       corner
Slew at SRAM address and mask pins          the view's 0.04 ns limit is removed in the run-time
                                            copies, and the pins are held to 1.5 ns
SRAM share of the power (48.5 mW)           typical power tables
==========================================  ====================================================

The IR-drop analysis counts each SRAM at a fixed 5 mW instead of the
views' power.

8. View files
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
