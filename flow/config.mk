# ==============================================================================
# config.mk    ORFS settings of the calibration engine
# ==============================================================================

export DESIGN_NAME         = cal_engine
export PLATFORM            = sky130hd
export NUM_CORES           = 12

FLOW_SCRIPTS               = flow/scripts
export CAL_FLOW_SCRIPTS    = $(FLOW_SCRIPTS)
VIEWS_DIR                  = build/flow/views
PDK_LIBS                   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR                   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS                = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_FILELIST              ?= rtl/files.f
export VERILOG_FILES       = $(shell $(FLOW_SCRIPTS)/filelist.sh $(RTL_FILELIST))
export SYNTH_HDL_FRONTEND  = slang
# The flow reads a copy of its SDC that flow.mk renews whenever the flow or the
# functional SDC changes, so that either change restarts synthesis.
export SDC_FILE            = build/flow/cal_engine_flow.sdc

# ------------------------------------------------------------------------------
# Views and corners
# ------------------------------------------------------------------------------

# SRAM views are run-time copies without the 0.04 ns pin slew limit and with
# antenna gate area on the inputs (flow/scripts/prepare_views.py).
sram_libs                  = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C$(1).lib)
export ADDITIONAL_LEFS     = $(foreach m,$(SRAM_MACROS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS     = $(call sram_libs,)
export ADDITIONAL_GDS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAMs have a typical view only; each corner reads its own renamed copy.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(PDK_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call sram_libs,_slow)
export FAST_LIB_FILES      = $(PDK_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call sram_libs,_fast)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC maps for delay with the area script, and adders stay generic so that the
# Kogge-Stone carry map replaces the kit's ripple full adders.
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 1
export ADDER_MAP_FILE      =
export ABC_CLOCK_PERIOD_IN_PS =
export SYNTH_HIERARCHICAL  = 0
# The sine and phasor tables are ROMs of up to 7,680 bits, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Enable flops have a slow scan twin (sedfxtp), so enables stay as muxes.
export DONT_USE_CELLS     += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
                             sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 \
                             sky130_fd_sc_hd__sedfxtp_4 sky130_fd_sc_hd__sedfxbp_1 \
                             sky130_fd_sc_hd__sedfxbp_2

export POST_SYNTH_TCL      = $(FLOW_SCRIPTS)/synth_report.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CAL_UTILIZATION     = 45
export CAL_ASPECT          = 1.3
export CAL_NOTCH_WIDTH     = 0.4
export CAL_NOTCH_HEIGHT    = 0.5
export CAL_CORE_MARGIN     = 10
# Cell area grows from synthesis to routing by scan, the clock trees and repair
# (1.29 in run F03, which had about 650 needless hold buffers). Well taps take
# their own share of the free area.
export CAL_AREA_GROWTH     = 1.305
export CAL_TAP_SHARE       = 0.016
export CAL_DATA_CHANNEL    = 50
export CAL_SIDE_CHANNEL    = 30
export CAL_EDGE_DATA       = 50
export CAL_EDGE_SIDE       = 30
# Share of sites (%) that global placement may use in the west leg's rows,
# and in the channel mouths and band faces (flow/scripts/channels.tcl), with
# the mouths' depth and margin and the faces' depth in um
export CAL_WEST_ROWS_SITES = 0
export CAL_SPARSE_SITES    = 65
export CAL_MOUTH_DEPTH     = 60
export CAL_MOUTH_MARGIN    = 80
export CAL_FACE_DEPTH      = 0
# Router hot spots (flow/scripts/channels.tcl): share of sites (%) over the
# east part of each south-row memory's read face, to a depth in um (0: no
# strips), and round the notch corner (south and east reach from the
# corner, um). With strips of 70 um and the notch box reaching 200 and
# 120 um, both at 50%, the placer's target rose from 0.709 to 0.751, the
# band was placed at up to 77% and global route overflowed 2,053 edges
# (record F05, section 1), so the notch box keeps F04's mouth box and the
# strips are off.
export CAL_HOT_SITES       = 65
export CAL_READ_FACE_DEPTH = 0
export CAL_NOTCH_BOX       = 60 80
# Share of sites (%) that global placement may use in the lanes band, from
# the west edge to the lower west-leg row's east end (100: no blockage).
# Without it 20 of the lanes region's 129 bins of 50 um were placed above
# 65% (run F12); at 90% 4 of 128, at 85% 7 of 130 (study P08), at 95% 12 of
# 128 (study P09). The cells that the blockage keeps out go to the notch
# corner and the east leg, and run F14's core_clk tree came out later
# (record F14), so the lanes density cap after legalization (placement
# settings) takes its place.
export CAL_LANES_SITES     = 100

# Timing repair before placement only sees unbuffered reset and scan enable
# nets of thousands of sinks; the flow removes synthesis buffers instead.
export REMOVE_ABC_BUFFERS  = 1

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/channels.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met4
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Memories whose read data registers go beside their dout pins after global
# placement (flow/scripts/post_global_place.tcl, study P07). xfer3 is the
# west leg's upper table, whose read face looks north away from the band;
# its registers stood about 1.5 mm away in runs F05 to F07 and missed setup.
# With all seven memories (study P07) global route overflowed.
export CAL_READ_REGISTER_MACROS = u_xfer3.u_macro

# Chains by clock domain; scan_in and scan_out bits are taken in this order.
export CAL_SCAN_CHAINS     = core_clk 4 ddc_clk 3 axil_clk 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Routability mode inflates cells and raises the target density step by step,
# which packs the lanes band and the Gram area past 0.8. The target stays
# fixed instead, just above the share that the cells take of the area left
# outside the soft blockages.
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl
# Local density cap of the lanes region after legalization (fraction; 0:
# off) and the setup slack (ns) that a logic cell needs to be moved to a
# bin with room (flow/scripts/lanes_spread.tcl). On run F12's placement the
# cap of 0.63 moved 684 cells and left no lanes bin over 65% (64.3% at
# most, against 20 of 129 bins and 78.8%), with ddc_clk setup at placement
# +2.321 ns and core_clk's unchanged (study P09). With 1.0 ns of slack the
# moves cost a ddc_clk path 3.1 ns. Off by default, with the tree settings
# below that came with it, so that make signoff rebuilds the delivered
# layout of run F12: the layout built with them (run F18) has 8 clock pins
# over 0.220 ns at ss after the ECO stage's main pass, against F12's 4, and
# run F19 (with trunk repeaters 500 um apart) has not reached sign-off.
export CAL_LANES_DENSITY   = 0
export CAL_LANES_SPREAD_SLACK = 2.0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_detail_place.tcl
export TNS_END_PERCENT     = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# In run F04 the detailed router's last violations were met1 shorts and
# spacing among small cells, where global route had put 45% of met1's
# capacity to use. Global routes alone on F04's tree database (study G05):
# met1 and met2 at 0.55 and 0.25 leave no overflow and cut met1's demand by
# 30% for 2.3% more wire; 0.65 and 0.30 overflowed 200 edges on met3 and
# met4, and any derating of met3 or met4 overflowed between the memories.
export CAL_GRT_ADJUST_MET1 = 0.55
export CAL_GRT_ADJUST_MET2 = 0.25
export CAL_GRT_ADJUST_MET3 = 0.00
export CAL_GRT_ADJUST_MET4 = 0.00
# Memory inputs whose driver stands farther away (um) get a buffer outside
# the macro face before global route (flow/scripts/pre_global_route.tcl),
# and wires longer than the length (um; 0: no limit) are buffered there.
# Repair there and after global route keeps these margins (%) below the slew
# and capacitance limits, because the extraction of run F05's routed layout
# found 1,040 slew misses after the global route stage's repair. At 600 um
# the wire limit left 503 more wire buffers at global route than run F05 had
# (9,460 um2, study G06), about as much area as all the diodes saved, so it
# is off.
export CAL_MACRO_BUFFER    = sky130_fd_sc_hd__buf_4
export CAL_MACRO_BUFFER_REACH = 50
export CAL_MAX_WIRE_LENGTH = 0
# At 25% and 20% (run F06) the routed layout still had 211 slew misses,
# on nets of about 600 um behind buf_2 cells that the antenna repair had
# given up to 18 diodes each, so the margins are 50% and 30%.
export CAL_GRT_SLEW_MARGIN = 50
export CAL_GRT_CAP_MARGIN  = 30
# The placed fourth arrangement needs about 21 iterations to clear its last
# overflow. Any overflow that is left goes on to the detailed router.
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# The stock antenna repair at global route (181 diodes in run F02, with 98
# overflowing edges left) stopped the stage at its parasitics estimate
# (EST-0005). Diodes go in after that estimate instead, with a ratio margin
# (flow/scripts/post_global_route.tcl), and what is left is repaired after
# detailed routing, twice in the route stage and once in the ECO stage.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_detail_route.tcl
# A ratio margin of 30 gave 4,654 diodes in run F07, and 3,727 of them on
# 638 nets met the rules without them on the detailed routes (run E03b);
# at 10% run F08 had 2,926 diodes after global route and 3,036 at the end,
# 1.6 points of its 45.4% utilization, so the margin is 0 and the detailed
# route stage's antenna rounds take what the routes need.
export CAL_GRT_ANTENNA_ITERATIONS = 5
export CAL_GRT_ANTENNA_MARGIN = 0

# Repair works at both corners and leaves this much hold slack.
export HOLD_SLACK_MARGIN   = 0.10

# The ECO stage's passes read the parasitics of each corner that the route
# session before them extracts with the kit's OpenRCX rules and contact and
# via resistances (ohm per cut).
export CAL_ECO_RCX_RULES   = slow $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
                             fast $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export CAL_ECO_CUT_RESISTANCE = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# ECO repair: slew and capacitance margins (%) for the nets that it changes,
# setup margin (ns) for setup repair in the main pass, hold margin (ns) for
# the hold pass, and the split of nets whose routes detoured: a net that
# misses slew or capacitance on the extracted parasitics and is longer than
# the split length (um of half perimeter) gets buffers of the split cell at
# even steps (record E03). With the prune switch on, antenna diodes come off
# every net whose routed wires meet the antenna rules without them, and those
# nets are routed again; on run F07's layout (run E03b) the 638 rerouted nets
# then needed three antenna rounds, left 3 antenna nets and brought back 22
# slew and 6 capacitance misses, so the switch is off.
export CAL_ECO_SLEW_MARGIN  = 20
export CAL_ECO_CAP_MARGIN   = 15
export CAL_ECO_SETUP_MARGIN = 0.10
# The hold pass loads the fast corner alone (flow/scripts/eco_timing.tcl);
# its margin covers the reroutes of the hold buffers' nets.
export CAL_ECO_HOLD_MARGIN  = 0.03
# The main pass makes a delay cell shorter, along this list from the longest
# delay, where its path misses the setup margin and the shorter cell keeps
# the relief margin (ns) of hold through it, the route stage's own hold
# margin (flow/scripts/eco_timing.tcl, record E09).
export CAL_ECO_RELIEF_CELLS = sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 \
                              sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__buf_1
export CAL_ECO_RELIEF_HOLD_MARGIN = 0.10
# The main pass makes the driver of a clock net whose worst pin slew at the
# slow corner is over this limit (ns, below the SDC's 0.22 for the reroutes)
# larger, along the list (flow/scripts/eco_timing.tcl, record E09).
export CAL_ECO_CLOCK_SLEW   = 0.20
export CAL_ECO_CLOCK_CELLS  = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
# A clock net whose guides span more than this (um) beyond its pins' box
# (half perimeter) detoured and is routed again (flow/scripts/eco_timing.tcl).
# On run F08's route database seven nets span 293 to 1,089 um more, and the
# next largest 161 um. On run F19's global route three nets span 134 to
# 203 um more, among them the ddc_clk west line's first piece (0.235 ns at
# its pins at ss on the global route's estimate, against under 0.18 ns on
# the placement estimate) and a 440 um core_clk split net (0.227 ns), and
# the next largest 64 um; F19 takes 100 um. The default is run F12's.
export CAL_ECO_CLOCK_DETOUR = 250
# A clock net that an ECO pass routes again, whose new guides span more than
# this (um) beyond its pins' box, gets guides along the direct way
# (flow/scripts/eco_clock_guides.tcl). On run E09's main pass eight leaf
# pad nets, 11 to 28 um across their pins, got guides 69 to 145 um across.
export CAL_ECO_CLOCK_GUIDE_DETOUR = 50
export CAL_ECO_SPLIT_LENGTH = 600
export CAL_ECO_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8
export CAL_ECO_DIODE_CELL   = sky130_fd_sc_hd__diode_2
export CAL_ECO_PRUNE_DIODES = 0
# Global route of the ECO stage's changed nets: plain (the stock global
# route of the nets without wires) or incremental (record E03).
export CAL_ECO_GLOBAL_ROUTE = plain
# A detailed route that stops on a pin without access point (DRT-1231)
# starts again with the wires of the nets on the cells within the box (um)
# around that pin's cell taken off, up to the attempts given.
export CAL_ECO_ACCESS_BOX   = 5
export CAL_ECO_ROUTE_ATTEMPTS = 4

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl

# The test clock mux selects core_clk ahead of axil_clk's reference pin, and
# report_checks -from then never ends in the stock metrics.
export SKIP_REPORT_METRICS = 1

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The trunks, gate copies and planned levels are placed by clock_trunks.tcl,
# which hands the builder only the nets below the taps. Timing repair runs in
# post_cts.tcl once the SDC has been read against the built trees.
export PRE_CTS_TCL         = $(FLOW_SCRIPTS)/clock_trunks.tcl
export POST_CTS_TCL        = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CAL_FLOW_SDC        = $(SDC_FILE)

# Trunk and route repeaters are clkinv_8 and clkinv_16 pairs, the first at
# the first distance (um) from a line's start, since a clkbuf_16 drives that
# piece, and then at the spacing. A clkbuf_16 at ss reaches the 0.220 ns
# clock-path limit at about 128 fF, and 250 um of met3 with a repeater's
# input comes to about 70 fF, which leaves room for the gate copies on the
# piece; a pair's clkinv_16 drives 550 um and the next pair (about 140 fF)
# at about 0.16 ns. At 800 um between clkbuf_16 (run F06) the routed trunk
# pins reached up to 0.53 ns. With first pieces of 350 um the core_clk east
# and north pieces carried five copies each and read 0.207 and 0.204 ns on
# the estimate (run F16), and with 250 um the latest piece reads 0.197 ns
# (study S07); with 250 um and a spacing of 500 um the latest reads
# 0.184 ns, with core_clk balanced to 3.652 ns (study S08, run F19). The
# defaults (350 um, 550 um) are those of run F12. A gate copy's spot is its sinks' centroid, moved toward their
# middle until no sink lies farther than the reach where that is possible. A gate is split into copies of
# about the copy count, and a copy is halved while a sink lies beyond the
# reach. The copy itself stands on the trunk, so its reach only bounds the
# levels below its spot. Below each copy and each ungated tap, planned
# levels cut the sinks down to leaves of at most the leaf count, and a leaf
# of at most the direct count drives its flops itself.
export CAL_TRUNK_SPACING   = 550
export CAL_TRUNK_FIRST     = 350
# The ddc_clk band lines carry most of the lanes copies on their first
# pieces. With copies of 150 flops the east piece took four copies and a
# tap, 0.197 ns at its pins on the estimate, where run F12's west piece,
# which had 0.185 ns or so, routed to 0.232 ns, so the ddc_clk lines start
# their repeaters nearer (250 um; off by default: 350 um, as in run F12).
export CAL_DDC_TRUNK_FIRST = 350
export CAL_GATE_REACH      = 300
# Flops per gate copy, by region. With 80 on every gate the trunk pieces
# carried up to six copies each and the core_clk copies arrived up to
# 0.03 ns past the window (study C05). A lanes copy of 300 flops drives six
# middles over up to 260 um, and its latest leaf input came 1.31 ns after
# its clock pin; with 150 the ddc_clk leaves balance to 2.715 ns instead of
# 3.034 ns on run F12's placement, and core_clk stays at 3.721 ns (study
# S06). Runs F14 and F18 took 150 for the lanes (records F14 and F18); the
# default is run F12's 300.
export CAL_GATE_COPY_FLOPS = table 300 gram 300 solver 300 coef 300 lanes 300
# A gate copy group whose spot falls inside a macro (sinks on both sides)
# is cut in two when 1 (study S03 and run F11; 0 as in runs F08 and F09).
export CAL_COPY_SPLIT_AT_MACROS = 1
# Gate copies that one trunk piece may carry, and the margin (ns) below the
# window's late end that a piece's driver must meet for a copy to hang on it
# and that the pads keep. With 0.03 the routed copies of run F07 reached
# 1.632 ns, 0.03 ns later than at the tree stage.
export CAL_PIECE_COPIES    = 5
export CAL_COPY_MARGIN     = 0.06
# Route length (um) that a copy must save to hang on a full piece. At 500
# on run F08's placement the Gram copy of the band's west end (41 sinks at
# x = 387 um) found the band piece full and hung on the south-west branch's
# corner at x = 0, 467 um more of route, and its leaves were the tree's
# latest (3.57 ns at the leaf input, balance 3.840 ns); at 300 it stands on
# the band piece as its sixth copy (1.52 ns, in the window), its leaves
# come at 3.29 ns and the tree balances to 3.708 ns with 1,121 um2 less
# pad area (study S04). The read registers beside xfer3's north face, for
# which the saving was made, save 1 mm.
export CAL_PIECE_SAVING    = 300
export CAL_LEAF_SINKS      = 20
export CAL_LEAF_DIRECT     = 20
export CAL_LEAF_EXTENT     = 800
# Below a gate copy or tap, leaf groups are halved until none spans more
# than this (half perimeter, um; 0: no limit), and the groups then share
# middle buffers by the level fanout. In run F05 the builder's buffers below
# leaves that spread over 580 by 680 um drove register clock pins at up to
# 414 ps of slew at tt.
export CAL_LEAF_SPAN       = 150
export CAL_LEVEL_FANOUT    = 4
# Nets below the trunk are split until every load pin's slew at ss, from
# placement parasitics, is at most the target (ns). It keeps 40 ps below
# the clock-path limit for the routes' detours and the antenna diodes,
# which placement parasitics do not see.
export CAL_CLOCK_SLEW_TARGET = 0.18
# Nets of several loads are split to this target instead. In run F16 a split
# buffer drove two middle buffers 389 um away at 0.177 ns on the estimate,
# and the global route took the net 586 um across, up to x = 1,607 um and
# back, so that its loads read 0.375 ns at ss on the routed layout. Run F18
# took 0.15 ns; the default, as in run F12, is the target itself.
export CAL_CLOCK_SLEW_SPREAD = 0.18
# A memory clock pin farther than this from its gate copy's spot (um) gets a
# copy of its own on the trunk.
export CAL_SRAM_REACH      = 400
# Ungated sinks within the link distance (um) share a tap, up to the count.
export CAL_TAP_LINK        = 250
export CAL_TAP_SINKS       = 150
# Padded arrivals at the slow corner (ns): each gate's clock pin and each
# leaf driver's input. A leaf that drives its sinks itself (an SRAM clock
# pin, or flops up to the direct count) is padded by the lead more, since no
# tree of the builder follows it.
export CAL_GATE_ARRIVAL    = table 1.46 gram 1.46 solver 1.46 coef 1.46 lanes 1.40
# Late arrivals that keep a gate's early arrival (late less 10% for the
# OCV derates) at 1.2 ns or more and its late one at 1.6 ns or less
export CAL_GATE_WINDOW     = 1.33 1.60
export CAL_LEAF_ARRIVAL    = core_clk 2.15 ddc_clk 1.90
# A gate copy earlier than its target by more than the step (ns) has one
# pad changed to a trim cell where that brings it nearer
# (flow/scripts/clock_trunks.tcl; no cell: no trim). On a clkbuf_4 pad's
# place a clkdlybuf4s15_1 adds about 0.135 ns at ss (study S06). Run F14
# trimmed five copies with it (record F14). Off by default (no cell, as in
# run F12).
export CAL_PAD_TRIM_STEP   = 0.05
export CAL_PAD_TRIM_CELLS  =
# Copies of these trees later than their target by more than the step have
# one pad changed to one of these cells. With the ddc_clk lines' repeaters
# at 250 um, the lanes copies on the first pieces took two pads and came to
# 1.514 to 1.533 ns against 1.40 ns (study P09); a clkbuf_2 or clkbuf_1 in
# a clkbuf_4 pad's place is about 0.04 to 0.055 ns faster (study S06).
# Run F18 trimmed ddc_clk; off by default (no tree, as in run F12).
export CAL_PAD_LATE_TRIM_TREES =
export CAL_PAD_LATE_TRIM_CELLS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
export CAL_SRAM_LEAD       = 0.30
# Cell of the pads with which the leaf balance after the tree builder
# delays leaves toward the latest; the taps' pads before it are clkbuf_4.
# Run F08's balance took 1,614 clkbuf_4 pads, 12,117 um2 with the taps'
# pads. With clkbuf_1 (half the area, more delay each) on F08's placement
# the trees balance to the same 3.840 and 2.976 ns with 1,606 clkbuf_1 and
# 181 clkbuf_4 pads, 7,387 um2 (study S02b); clkbuf_1 on the taps too put
# the lanes copies 0.13 ns later inside their window and ddc_clk 0.17 ns
# later (study S02a).
export CAL_BALANCE_PAD     = sky130_fd_sc_hd__clkbuf_1
# The last pad of a leaf, which drives the leaf buffer's input, takes the
# driver cell where the balance cell leaves that input over the slew (ns, at
# ss on the placement estimate; 0 leaves every pad the balance cell, as in
# runs F08 and F09). Study S03 and run F11 (flow/scripts/clock_trunks.tcl):
# at 0.15 ns every leaf pad's load is within 0.15 ns on the estimate, where
# clkbuf_1 left about 390 of them at 0.17 to 0.27 ns.
export CAL_BALANCE_PAD_DRIVER = sky130_fd_sc_hd__clkbuf_2
export CAL_BALANCE_PAD_SLEW = 0.15
# After the tree builder every leaf is padded toward the latest leaf of its
# tree less this (ns). A pad takes about 0.2 ns, so a padded leaf can pass
# the latest by about 0.1 ns. Run F07's trees were balanced with none. In
# run F08 the gated sinks beside xfer3's north face came 0.4 ns after the
# rest of core_clk, and padding every leaf to them put 500 leaves on pads,
# so a third of the skew limit is left to the leaves.
export CAL_BALANCE_SLACK   = 0.2

export CTS_BUF_LIST        = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE    = 20
export CTS_CLUSTER_DIAMETER = 60
