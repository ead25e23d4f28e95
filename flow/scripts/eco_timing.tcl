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

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]

proc eco_note {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

# Parasitics of each corner, extracted in a session of its own
# (flow/scripts/eco_extract.tcl)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

proc eco_slack {label} {
    foreach corner $::env(CORNERS) {
        eco_note [format "%-7s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    eco_note [format "%-7s tns %10.3f ns, slew misses %d, capacitance misses %d" $label \
        [sta::total_negative_slack -max] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}

eco_slack before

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
global_route -start_incremental

source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 1
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
cal_keep_sync_nets 0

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

global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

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

# Slack after repair at the slow corner, from an extraction made once the
# database is written
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CAL_ECO_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $::env(CAL_ECO_RCX_RULES) slow]
write_spef $::env(RESULTS_DIR)/6_0_eco_after.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco_after.spef
eco_note [format "after   slow  setup %8.3f ns  hold %8.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow]]
eco_note [format "after   slew misses %d, capacitance misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
