.. ===========================================================================
.. integration.rst    notes for chip integration
.. ===========================================================================

=========================================
Calibration Engine Integration Notes
=========================================

1. Placement in the chip
========================

The block is an L-shaped hard macro with seven SRAMs, delivered flat. The
beamformer's equalizer bank sits in the notch at the north-east corner, and
the tap link pins lie on the notch's two inner edges so that the equalizer
bank can take them with short wires. The sample stream enters on the west
edge, the tone link leaves on the north edge of the west leg toward the
front-end controller, and the register bus, the bus clock phase, both clock
pins, the resets and the test pins are on the south edge.

The outline and pins in sections 1.1 and 1.2 are those of run F07, the
first layout with the axil_phase pin. The other figures of this document
come from the layout of run F06 unless a row names another run. F06 took
the floorplan and placement of run F04, and its RTL is that of commit
10dfaea, which has no axil_phase pin. The sign-off and clock figures of
F07 are in its run record. Runs F08, E08, F09, E09 and F12 keep that
outline and those pins. F12 is the delivered layout; the clock figures of
section 3.2 are its own, and its sign-off figures are in record F12. The LEF abstract of the delivered run is the reference
for the chip.

1.1 Outline and keep-out
------------------------

The outline is given below in die coordinates, with the origin at the
south-west corner.

==================================  ==========================================
Item                                Value (run F07)
==================================  ==========================================
Die bounding box                    2,180.86 x 1,683.68 um (3.672 mm2)
Core bounding box                   2,160.62 x 1,661.92 um, from (10.12, 10.88)
Notch                               north-east corner of the box, from
                                    x = 1,316.98 um and y = 854.08 um to the
                                    box corner (863.88 x 829.60 um)
Signal routing inside the block     met1 to met4
Supply straps                       met4 and met5
==================================  ==========================================

The notch lies outside the die, so it holds no shape of the block on any
layer and the equalizer bank can take it whole. Over the L the abstract
blocks every layer from the wells to met5, apart from the pins, in two
rectangles that together cover the L (south band 2,180.86 x 854.08 um and
west leg 1,316.98 x 829.60 um). The chip therefore routes no signal over
the block, joins only the block's met5 supply pins from above, and reaches
every signal pin from outside the die edge.

1.2 Signal pins
---------------

Every signal pin is 1 um deep at the die edge. The table gives the layer
and the position of each group in run F07.

===================  ===========  =====  ==============================================
Group                Edge         Layer  Position
===================  ===========  =====  ==============================================
Sample stream        west         met3   beside the logic band, from y = 493 um up
Tone link            north        met2   west leg, from x = 1,267.1 um westward, 4 um
                                         apart
Tap link handshake   notch west   met3   tap_valid, tap_ready and tap_addr from 10 um
and address                              above the notch corner, 4 um apart
Tap link data        notch south  met2   tap_data[0] at x = 1,326.9 um to tap_data[63]
                                         at x = 1,558.7 um
core_clk, core and   south        met2   in the street between xfer1 and the solver
bus resets, test                         store, core_clk first at x = 1,446.9 um and
pins, bus clock                          axil_phase at x = 1,467.6 um
phase, register bus
ddc_clk              south        met2   below the channel between xfer0 and xfer1,
                                         x = 738.5 um
ddc_rst_n, chains 4  south        met2   south-west corner, from x = 15.0 um
to 6
===================  ===========  =====  ==============================================

2. Power
========

2.1 Supply pins and straps
--------------------------

The supply pins are VDD and VSS, both on met5. Every met5 strap of the
block is a pin, so the chip's met5 straps join the block wherever they
cross it. The grid of the block is listed below (flow/scripts/pdn.tcl).
Offsets are taken from the south-west corner of the core, and each net has
one strap in every pitch, with VDD and VSS alternating.

=====  ==========  ========  =========  =========  =======================
Layer  Direction   Width um  Pitch um   Offset um  Connects
=====  ==========  ========  =========  =========  =======================
met1   horizontal  0.48      row pitch             cell rails
met4   vertical    1.60      54.28      13.57      met1 rails, met5
met5   horizontal  1.60      27.20      13.60      met4, the chip's straps
=====  ==========  ========  =========  =========  =======================

In run F06 the block has 61 VSS and 60 VDD straps on met5. The first VSS
strap is centred at y = 24.48 um and the first VDD strap 13.60 um above
it. The straps of the south band run from x = 10.12 um to 2,160.16 um and
those of the west leg to x = 1,308.94 um. The met5 straps also pass over
every SRAM and connect to its met4 vccd1 and vssd1 rails. The chip's met5
straps must run in the same direction at the same pitch and offset, so that
they lie on the block's pins.

2.2 Static IR drop
------------------

The specification's limit is 2% of the supply on each rail. The drop in the
chip's grid up to the block's pins and the block's own drop from its pins
to its cells add, so the limit is shared between the two levels. The block
takes 0.5% of the supply, a quarter of the limit, and leaves 1.5% to the
chip's grid up to the block's met5 pins. Sign-off holds the block's own
drop to the locked 2% at its met5 pins, with each SRAM counted at 5 mW and
power taken from the workload at tt_025C_1v80, and the block's share is
read from the same figure. The figures are listed below.

=========================================  ==============================  ======
Figure                                     Value                           Run
=========================================  ==============================  ======
Block's own drop, worst rail               0.041% (0.73 mV)                F06
Limit of the block's drop at sign-off      2% of the supply                locked
Block's share of the 2% limit              0.5% of the supply              --
Power at the workload, tt_025C_1v80        81.05 mW, of which 49.2 mW in   F06
                                           the SRAMs
=========================================  ==============================  ======

The drop and the power are estimates, because the SRAMs are counted at a
fixed 5 mW each and their power tables are typical only (section 9).

3. Clocks
=========

3.1 Clocks and the bus clock phase
----------------------------------

core_clk (83.3 MHz) and ddc_clk (61.44 MHz) are asynchronous and enter on
the south edge. The register bus runs on axil_clk, which the block divides
from core_clk at the root of its core tree and keeps in phase with the bus
master's clock through axil_phase. The bus master's clock must be divided
by two from core_clk, with its edges on rising edges of core_clk.

The chip drives axil_phase from the master's divider. It must be high in
the core_clk cycle before each rising edge of the master's clock and low in
the cycle before each falling edge, so it is the next state of the master's
divide-by-two flop. It must follow this rule at all times, during resets
too. The block samples it at every rising edge of core_clk and holds the
register bus in reset until 19 alternating samples in a row have locked
axil_clk to it. Both resets may then be released at any time, while the
master's clock runs or before it starts.

Two equal samples are a phase change of the master's clock, and the block
resets the register bus one core_clk edge later. The master must have no
transfer in progress from the last rising edge of its clock before a stop,
start or slip to the second rising edge after it, because such a transfer
can be lost or answered twice. The Calibration Engine Interface document
(section 1.6) gives the rule in full, and the Calibration Engine
specification (section 7.1) gives the core_clk edges after which the
register bus accepts a waiting request.

The master's divider runs ahead of the master's registers by their clock
insertion, so axil_phase reaches the block before its mean core_clk arrival
and must be delayed on the chip to meet its minimum input delay (section 6).

In shift mode (test_mode = 1, scan_en = 1) both clock pins carry the 25 MHz
scan clock, and axil_clk follows core_clk. test_mode changes only during a
joint reset of core_rst_n and axil_rst_n, from the fourth rising edge of
core_clk after both are asserted, and only while core_clk is low
(Calibration Engine Interface, section 1.5).

3.2 Insertion delay and skew
----------------------------

The block's timing assumes that a sky130_fd_sc_hd__buf_4 drives every input,
the clock pins included. Latency is measured from the rising edge at the
clock pin to every flop and SRAM clock pin, with propagated clocks and the
SDC's 5% OCV derates, and skew is the spread of the sinks' latencies, each
taken midway between its early and late value. The axil_clk flops count
with the core_clk tree. The targets hold in functional mode at
ss_100C_1v60 (specification, section 7.5).

The table gives the figures of run F12, the delivered layout, in
functional mode, measured by scripts/clock_report.py with the SPEF of each
corner that ``make handoff`` extracts (section 8); runs/F12_clock_report.txt
holds the script's summary for both modes. Shift mode gives the same
figures on both trees, since both pins then carry one clock, apart from
the axil_clk flops, which the test clock mux then feeds from core_clk
(3.118 to 3.725 ns at ss). At ss the design misses both insertion limits
and the gate window, which stand open on the pending list. Both skew
limits are met.

===============================  ============  ================  ==============  ==============
Region (sinks)                   Limit at ss   ss_100C_1v60      tt_025C_1v80    ff_n40C_1v95
===============================  ============  ================  ==============  ==============
core_clk with axil_clk (4,413)   3.5 ns, skew  3.010 to 3.857,   1.667 to 2.112  1.106 to 1.422
                                 0.6 ns        skew 0.504        skew 0.256      skew 0.190
Table write gate (86)                          3.010 to 3.691    1.667 to 2.028  1.112 to 1.334
Gram gate (2,625)                              3.089 to 3.722    1.699 to 2.112  1.130 to 1.422
Solver gate (1,065)                            3.052 to 3.658    1.674 to 2.028  1.106 to 1.359
Coefficient output gate (170)                  3.205 to 3.645    1.772 to 2.013  1.176 to 1.337
Ungated core_clk (298)                         3.140 to 3.769    1.713 to 2.079  1.135 to 1.382
axil_clk (169)                                 3.237 to 3.857    1.728 to 2.054  1.129 to 1.338
ddc_clk (2,299)                  3.0 ns, skew  2.480 to 3.091,   1.380 to 1.730  0.921 to 1.159
                                 0.5 ns        skew 0.333        skew 0.195      skew 0.135
Lanes gate (2,116)                             2.494 to 3.091    1.380 to 1.730  0.921 to 1.159
Ungated ddc_clk (183)                          2.480 to 3.030    1.397 to 1.699  0.941 to 1.128
===============================  ============  ================  ==============  ==============

Each regional gate is split into copies on its enable net. The clock
arrival at the copies' clock pins is given below, early to late over every
copy, against the window of 1.2 to 1.6 ns at ss.

===========================  ======  ==============  ==============  ==============
Gate                         Copies  ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
===========================  ======  ==============  ==============  ==============
Table write (core_clk)       6       1.143 to 1.553  0.643 to 0.883  0.434 to 0.590
Gram (core_clk)              18      1.257 to 1.562  0.704 to 0.889  0.471 to 0.597
Solver (core_clk)            12      1.246 to 1.563  0.702 to 0.889  0.466 to 0.599
Coefficient output           1       1.372 to 1.516  0.789 to 0.872  0.535 to 0.591
(core_clk)
Lanes (ddc_clk)              8       1.251 to 1.463  0.709 to 0.837  0.475 to 0.565
===========================  ======  ==============  ==============  ==============

Behind a regional gate sit 6,050 of the 6,699 flops (90.3%, target 85% or
more), by scripts/check_gated_flops.py on the final netlist of run F12.

The tree stage balances every core_clk leaf to the latest one, 3.721 ns on
its estimate, and every ddc_clk leaf to 3.034 ns, so the latest sinks of
every region lie near the limit or over it. The deepest core_clk trunk
taps are reached at 2.3 to 2.7 ns. The table write copy u_cell_4 takes its
clock at 1.143 ns. The worst clock-path slew is 0.232 ns at ss
(clock_ddc_west_1_pre/A), against the SDC's 0.220 ns, and 4 tree pins on
the ddc_clk west trunk piece are over that limit at ss, none at tt or ff.
Sign-off's own check of the register clock pins at tt passes (121 ps at
most against 150 ps).

The port budgets count from the mean clock arrival at the block's port
registers, which sign-off's clock check gives as below in functional mode
(run F12). The Liberty views count their arcs from the edge at the clock
pin instead (section 8).

============  ============  ============  ============
Clock         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
============  ============  ============  ============
core_clk      3.393 ns      1.872 ns      1.246 ns
axil_clk      3.521 ns      1.878 ns      1.225 ns
ddc_clk       2.771 ns      1.542 ns      1.030 ns
============  ============  ============  ============

4. Resets
=========

The three resets are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in every domain that it reaches.
Each must be held asserted for at least 48 core_clk periods (576 ns) with
the clocks running, alone or together. That covers the two synchronizer
stages of every clock that the reset reaches and the clearing of the dwell
handshake.

The block sets no order between the resets. Both sides of every crossing
between ddc_clk and core_clk are cleared by either core_rst_n or
ddc_rst_n, and neither side moves until it sees the other out of reset. The
divider and its lock flag are cleared only by a joint reset of core_rst_n
and axil_rst_n, so a reset of one domain never stops axil_clk. A joint reset
holds axil_clk low, and after its release the register bus accepts a
request from the 24th to 26th rising edge of core_clk when axil_phase has
followed its rule (specification, section 7.1). What each reset does alone
is given below.

==========  ================================================================
Reset       Effect alone
==========  ================================================================
core_rst_n  Ends any sweep or fit, with BUSY and SENDING cleared, and closes
            every core gate on the first cycle after it ends. tone_valid and
            tap_valid stay low while it is asserted. Beats on the sample
            stream are accepted and dropped, so the sample instant count
            keeps running. STATUS and FIT_SPAN are cleared. The register
            file keeps its other contents and axil_clk keeps running. A
            CONTROL write that issues a command is answered only after the
            reset ends, and a target-window write that the core has not yet
            taken is written after it.
ddc_rst_n   During the tones of a sweep, ends it with DDC_ERROR set and
            BUSY cleared. During the fit or the tap set, leaves them
            running and sets no DDC_ERROR. s_axis_tready
            is low while it is asserted and rises at the third rising edge
            of ddc_clk after it is released (the fourth for a release close
            to an edge). The sample instant count restarts, so the
            synthesizer's phase reference must restart with it. A tone
            request that is held stays valid through the reset. A new
            sweep sends its tone 0 only after that request has been
            accepted. The register file keeps its contents.
axil_rst_n  Restores the reset values of TONES, SETTLE, DWELL and SHIFT and
            leaves STATUS and FIT_SPAN. A running sweep or fit goes
            on with the settings copied at its start. The register bus
            accepts nothing while it is asserted, and a command or target
            write in flight is taken whole or dropped. The lock flag and
            axil_clk are unchanged.
==========  ================================================================

In shift mode the reset synchronizers are bypassed and the reset pins reach
every flop directly, so the resets must stay released while the chains
shift.

5. Sample stream and synthesizer
================================

The synthesizer must be phase-coherent with the sample stream, as the
Calibration Engine Interface document states in its integration section.
At sample instant n its tone has the phase of the tone word times n, plus a
fixed offset. The stream must keep running during a sweep. s_axis_tready
falls only when beats arrive out of group rotation during a dwell, and
otherwise only while ddc_rst_n is asserted.

6. Port budgets
===============

The table gives the external share of each interface's clock period that
the block's timing assumes (the input or output delay maximum) and the
minimum delay, both counted from the mean clock arrival at the block's
registers (section 3.2). The chip must deliver inputs and take outputs
within these limits.

===================  =========  ===============  =======  =========
Interface            Clock      External budget  Minimum  Period
===================  =========  ===============  =======  =========
Sample stream        ddc_clk    6.5 ns           0.0 ns   16.276 ns
Tone link            core_clk   6.6 ns           0.0 ns   12.0 ns
Tap link             core_clk   4.8 ns           0.0 ns   12.0 ns
Register bus         axil_clk   12.0 ns          0.0 ns   24.0 ns
Bus clock phase      core_clk   7.0 ns           0.0 ns   12.0 ns
===================  =========  ===============  =======  =========

The bus clock phase has one core_clk period and not the bus clock's 24 ns,
because the chip's divider launches it at one rising edge of core_clk and
the block samples it at the next. The chip must delay it by about the
master's clock insertion at ff to meet its minimum. The Calibration Engine
Interface document (section 1.6.3) derives both limits.

Every port has a minimum delay of 0 ns, so the block assumes that the
chip's inputs change no earlier than the mean clock arrival at its port
registers and that the chip's receivers need no hold time past it. The
block's timing also assumes a load of 10 fF on every output. In functional
mode each scan port is timed on the clock of its own chain with 30% of the
period outside the block (3.6 ns on core_clk, 4.883 ns on ddc_clk and
7.2 ns on axil_clk). In shift mode every data port is timed on the scan
clock with 12 ns of the 40 ns period outside.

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
Bus clock      none                                       axil_phase into one scan flop on ungated
phase                                                     core_clk through its input buffer and the
                                                          hold delay that repair sizes at ff
Scan           scan_out from the last flop of its chain   scan_in into the first flop of its chain,
               through buffers only                       through buffers only
=============  =========================================  =============================================

7. Scan test
============

Full scan uses 8 chains, each in one clock domain, and none ends on the
first stage of a synchronizer. The chains are listed below with their
lengths in run F06 (6,678 flops). The divider flop is the one flop left
off the chains, because its output is the register bus clock. The RTL of
the current commit adds the bus clock phase samples, the lock flag with its
counter and the joint reset synchronizers to the chains, so the lengths of
the delivered run differ.

=======  =========  ===============================  ===================
Chains   Domain     Pins                             Flops (run F06)
=======  =========  ===============================  ===================
0 to 3   core_clk   south edge, street               1,053 each
4 to 6   ddc_clk    south edge, south-west corner    767, 767 and 765
7        axil_clk   south edge, street               167
=======  =========  ===============================  ===================

The chains are stitched after placement, so their order exists only in the
delivered netlist, and test patterns must be generated from it. A shift
runs as follows.

1. Set test_mode to 1 during a joint reset of core_rst_n and axil_rst_n
   (section 3.1), hold the resets for their minimum length after the change
   and release them. Set scan_en to 1. The divider, the lock flag and the
   reset synchronizers are bypassed, and every clock gate is open. The
   resets stay released while the chains shift.
2. Drive core_clk and ddc_clk from one 25 MHz scan clock. The two trees are
   not balanced against each other, which no chain sees, because no chain
   crosses between them.
3. Present scan_in and take scan_out within 12 ns of the 40 ns period on
   each side, counted from the mean clock arrival. The functional inputs
   are held still by the tester and have the same budget.

Capture is not a timed mode, so the hand-off views cover shift and
functional operation only. The scan test misses the divider flop, its two
next-state gates, the divided input of the test clock mux and the gate that
joins the lock flag to axil_rst_n (specification, section 7.4).

8. Hand-off views
=================

8.1 Files
---------

``make handoff`` writes the views from the routed database into
build/handoff (HANDOFF_DIR). The files are listed in the table below. The
release notes give the command line and the figures of the delivered run.

==============================  ==========================================  ==========================================
File                            Contents                                    Made by
==============================  ==========================================  ==========================================
cal_engine.gds                  layout with the cells and SRAMs merged      copy of the flow's final GDS
cal_engine.lef                  abstract with the signal pins on met2 and   write_abstract_lef -bloat_occupied_layers,
                                met3, VDD and VSS on met5, and a blockage   blockages cut back from the bounding box
                                on every occupied layer                     to the L
cal_engine.v                    gate-level netlist without supply ports     write_verilog, fill, decap and tap cells
                                                                            removed, antenna diodes kept
cal_engine_<corner>.spef        parasitics of the signal nets               OpenRCX with the kit's rules of the
                                                                            corner, in a session of its own
cal_engine_<mode>_<corner>.lib  timing model of one mode at one corner      write_timing_model with propagated clocks,
                                                                            in a session of its own
cal_engine_<mode>.sdc           constraints of the mode                     copy of the block's SDC
compare.txt, compare.rst        views against the block's own timing        scripts/compare_abstract.py
logs/                           logs, times and the SDC copies of the       the same sessions
                                views
==============================  ==========================================  ==========================================

8.2 Corners
-----------

Each corner reads the Liberty files and the extraction rules in the table
below. The SRAMs have a typical view only, so each corner reads a renamed
copy of it. The extraction adds the kit's cut resistances (mcon 9.3, via
4.5, via2 and via3 3.41, via4 0.38 ohm), which the technology LEF lacks.

==============  ==================================  ======================  =================================
Corner          Standard cells                      SRAMs                   Extraction rules
==============  ==================================  ======================  =================================
ss_100C_1v60    sky130_fd_sc_hd__ss_100C_1v60.lib   typical view, slow      rules.openrcx.sky130A.max.calibre
                                                    copy
tt_025C_1v80    sky130_fd_sc_hd__tt_025C_1v80.lib   typical view            rules.openrcx.sky130A.nom.calibre
ff_n40C_1v95    sky130_fd_sc_hd__ff_n40C_1v95.lib   typical view, fast      rules.openrcx.sky130A.min.calibre
                                                    copy
==============  ==================================  ======================  =================================

Each SPEF is extracted, and each Liberty view written, in an OpenROAD
session of its own with one corner loaded, because with several corners in
one session the fast view takes the slow corner's clock-to-output and hides
hold misses at the chip. Each view reads the SPEF of its own corner.

8.3 Timing models
-----------------

The timing models are written from a copy of the mode's SDC without
set_driving_cell and set_load. write_timing_model would count the driving
cell of every input, the clock pins' included, into each arc, and the
output load into each clock-to-output delay, which the chip's own load then
adds to again. The chip's own drivers and loads apply at the top. The
capacitance of an output pin in a view is the load of the block's own net
behind it, which the chip's timing adds to the load of the pin. Arcs count
from the edge at the clock pin and include the block's clock insertion
delay.

The models carry neither the port delays nor the OCV derates nor the clock
uncertainty of the SDC. The chip must apply its own uncertainty and derates
to the block's arcs. scripts/compare_abstract.py, which ``make handoff``
runs after the views, times 14 ports of every interface in the block (its
SPEF and the mode's SDC) and in the views. On run F06 every compared view
figure equals the block's own figure without derates and uncertainty within
5 ps (the check allows 50 ps). Against the block's sign-off timing with its
derates, the views ask less, or place outputs later or earlier, by the
amounts below, apart from the clock uncertainty, which the chip applies
itself. Each figure is the largest over the compared ports in both modes.

==============  =============  ============  ==================
Corner          Input setup    Input hold    Clock-to-output
==============  =============  ============  ==================
ss_100C_1v60    0.385 ns       0.284 ns      0.288 ns
tt_025C_1v80    0.200 ns       0.147 ns      0.154 ns
ff_n40C_1v95    0.125 ns       0.097 ns      0.100 ns
==============  =============  ============  ==================

The register bus has no arcs in the func views. axil_clk is generated
inside the block, on the test clock mux after the divider, and
write_timing_model relates arcs only to clocks on ports, so the register bus
ports and the scan port pair of the axil_clk chain stay untimed there. The
chip must time the register bus from the netlist and the SPEF. The
comparison reports these ports as not compared, so ``make handoff`` fails
until the views time them. In the shift views scan_clk is defined on both
clock pins, so every arc appears twice, once for core_clk and once for
ddc_clk, with equal values. VDD and VSS appear in every Liberty view as
input pins without arcs.

The SDC files read the port budget procedures of the sign-off tools
(at_mean_arrival), which the chip's timing runs must provide as well.

8.4 Abstract
------------

The abstract has no antenna figures on its pins, so the chip's antenna
check does not see the gates behind the block's inputs or the drivers
behind its outputs. The chip must protect the nets that it joins to the
block's pins by its own margin. Sign-off checks each LEF of a macro inside
a level against its layout at the level above, which this project does not
hold, so the block's own abstract is not checked by sign-off here.

A database that is not routed gives views with ideal clocks and parasitics
estimated from placement, and the header comment of each Liberty and SPEF
file says so. Such views serve to try out the chip's flow and are not for
delivery.

9. Estimates
============

The SRAMs have a typical view only. The slow and fast corners read renamed
copies of it, with the SRAM arcs derated by 10% each way in the SDCs in
place of corner data. The figures that rest on it are estimates, and they
are listed below.

==========================================  ====================================================
Figure                                      Reason
==========================================  ====================================================
Setup and hold of every path through an     SRAM arcs at ss and ff are typical arcs with the
SRAM                                        derate
SRAM arcs inside the hand-off Liberty       as above
views, and every port figure of section 8
Clock insertion and skew at the SRAM clock  SRAM pin capacitance is the typical value at every
pins (section 3.2), and net delays into     corner
SRAM inputs
Slew at SRAM address and mask pins          the view's 0.04 ns limit is removed in the run-time
                                            copies, and the pins are held to 1.5 ns
Power (81.05 mW) and its SRAM share         typical power tables, 5 mW per SRAM in the drop
(49.2 mW), and the IR drop (0.041%)
==========================================  ====================================================
