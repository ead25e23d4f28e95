# ==============================================================================
# eco_timing.tcl    timing repair on the routed database
# ==============================================================================

# This stage stands in the place of the flow's density fill, which only
# copies the routed database when fill is off. It writes 6_1_fill.odb, which
# the final report stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Port budgets follow the built trees, as in post_cts.tcl.
set ::clock_tree_built 1
read_sdc $::env(CAL_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]

proc eco_note {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

proc eco_slack {label corners} {
    foreach corner $corners {
        eco_note [format "%-8s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    eco_note [format "%-8s tns %10.3f ns, slew misses %d, capacitance misses %d" $label \
        [sta::total_negative_slack -max] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each corner's parasitics come from a session of their own
# (flow/scripts/eco_extract.tcl).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

# Repair estimates every net that it changes from placement and keeps the
# extracted parasitics of the others. Without a source it times changed nets
# on the kit's wire load table, a few fF at any length, and on run F05's
# layout it then left a buf_6 driving about 940 um of the tone_ready net
# (record E01).
est::set_parasitics_src placement

eco_slack before $::env(CORNERS)
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/eco_setup_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each instance's master and each net's pins before repair, so that only
# the new and changed parts are placed and routed again
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [eco_pins $net]
}

remove_fillers

# The repair runs without the incremental global router. Started on the
# routed database, it reads its routes from the guides and stopped the setup
# repair after its first few sizes (GRT-0703). repair_timing also switches a
# design that still reads as routed to that router, so it is told otherwise.
rename ::design_is_routed ::cal_design_is_routed
proc ::design_is_routed {args} { return 0 }

# Setup repair and the setup guard of hold repair keep 0.10 ns, which
# the routes of the changed nets may take back from the placement estimate.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 1
repair_design -slew_margin $::env(CAL_GRT_SLEW_MARGIN) -cap_margin $::env(CAL_GRT_CAP_MARGIN) \
    -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.10 -repair_tns $::env(TNS_END_PERCENT) \
    -match_cell_footprint -verbose
repair_timing -hold -setup_margin 0.10 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -match_cell_footprint -verbose
cal_keep_sync_nets 0

rename ::design_is_routed {}
rename ::cal_design_is_routed ::design_is_routed

eco_slack repaired $::env(CORNERS)

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_insts $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Wires of nets whose pins changed, or which reach a changed cell, are
# removed and routed again.
set changed_names [dict create]
foreach inst $changed_insts { dict set changed_names [$inst getName] 1 }
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_pins $net]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
eco_note "repair: [llength $changed_insts] new or resized cells, $rerouted nets routed again"

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

# A global route with the route stage's layers and adjustments gives the
# nets without wires their guides. It counts no demand from the routed nets,
# so the detailed router detours some of them: on run F06's layout the
# capacitance of net4966 grew from 202 to 556 fF (record E02).
set_global_routing_layer_adjustment met1 $::env(CAL_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(CAL_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(CAL_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(CAL_GRT_ADJUST_MET4)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)

# Rerouted long nets can break an antenna rule again, so repair and
# routing alternate up to three times. A global route that ends with
# overflow marks its guides congested, and the detailed router refuses
# those (DRT-0352), so they are handed on unmarked before each route. Diodes
# are not put on the global route first, as in the route stage, because on
# the layout of run F05 that inserted 878 of them, against 349 for the 43
# nets that the detailed route left.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {$rerouted} {
    source $::env(CAL_FLOW_SCRIPTS)/pre_detail_route.tcl
    detailed_route {*}$route_args
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas
        source $::env(CAL_FLOW_SCRIPTS)/pre_detail_route.tcl
        detailed_route {*}$route_args
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} { error "eco_timing: the design has unrouted nets" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Slack after repair
# ------------------------------------------------------------------------------

# Both corners are extracted again once the database is written. Extraction
# ahead of the detailed route stopped it on run F05 (DRT-1010).
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CAL_ECO_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(CAL_ECO_RCX_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/6_0_eco_after_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after_$corner.spef
}
eco_slack after $::env(CORNERS)
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS_DIR)/eco_setup_after.rpt
close $report
