# ==============================================================================
# eco_route.tcl    routing of the ECO stage's changed nets
# ==============================================================================

# Reads the repaired database of flow/scripts/eco_timing.tcl, routes the nets
# without wires on their new guides, repairs antennas, places the fill and
# writes 6_1_fill.odb, which the final report stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
# The database of the pass before (CAL_ECO_ROUTE_INPUT, default the main pass's)
set route_input [expr {[info exists ::env(CAL_ECO_ROUTE_INPUT)] ? $::env(CAL_ECO_ROUTE_INPUT) : "6_0_eco_main_before_route.odb"}]
# A placeholder SDC, and then the flow SDC alone (flow/scripts/eco_stage.sh)
load_design $route_input 6_0_eco_placeholder.sdc

set ::clock_tree_built 1
read_sdc $::env(CAL_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_timing.txt a]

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

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr rerouted
}
eco_note "route: $rerouted nets without wires"

# Rerouted long nets can break an antenna rule again, so repair and
# routing alternate up to three times. A global route that ends with
# overflow marks its guides congested, and the detailed router refuses
# those (DRT-0352), so they are handed on unmarked before each route. Diodes
# are not put on the global route first, as in the route stage, because on
# the layout of run F05 that inserted 878 of them, against 349 for the 43
# nets that the detailed route left.
#
# A detailed route on the routed layout can stop on a pin that it finds no
# access point for (DRT-1231), as on run F07's layout at a reset pin of the
# solver, on a net that the stage did not change. A second detailed_route in
# the same session does not read the database again: it went on from the
# stopped router's state and stayed at 810 violations (record E03). So the
# pin is written to 6_0_eco_access_pins.txt and the session stops; the next
# session takes off the wires of every net on the cells within
# CAL_ECO_ACCESS_BOX um of each such pin's cell before it routes (the flow's
# eco target starts it again, up to CAL_ECO_ROUTE_ATTEMPTS sessions). The
# router's lines are kept in the report folder to find the pin.
set ::route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
set access_file [file join $::env(RESULTS_DIR) 6_0_eco_access_pins.txt]

proc eco_clear_around {pin} {
    global block
    set name [string range $pin 0 [string last / $pin]-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "eco_route: no cell for pin $pin" }
    set reach [expr {int($::env(CAL_ECO_ACCESS_BOX) * 1000)}]
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $reach}]; set yl [expr {[$box yMin] - $reach}]
    set xh [expr {[$box xMax] + $reach}]; set yh [expr {[$box yMax] + $reach}]
    set cleared 0
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $xl || [$b xMin] > $xh || [$b yMax] < $yl || [$b yMin] > $yh} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    eco_note "route: wires of $cleared nets taken off around $pin"
    return $cleared
}

if {[file exists $access_file]} {
    set fh [open $access_file]
    set access_pins [split [string trim [read $fh]] "\n"]
    close $fh
    foreach pin $access_pins { incr rerouted [eco_clear_around $pin] }
}

proc eco_route_once {} { detailed_route {*}$::route_args }
proc eco_detailed_route {label} {
    global access_file
    set log [file join $::env(REPORTS_DIR) eco_detailed_route_$label.log]
    source $::env(CAL_FLOW_SCRIPTS)/pre_detail_route.tcl
    if {![catch {tee -file $log eco_route_once} message]} {
        eco_note "detailed route $label: done"
        return
    }
    if {$message eq "DRT-1231"} {
        set fh [open $log]
        set text [read $fh]
        close $fh
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            set fh [open $access_file a]
            puts $fh $pin
            close $fh
            eco_note "detailed route $label: DRT-1231 at $pin, written to [file tail $access_file] for the next session"
            exit 3
        }
    }
    error "eco_route: detailed route $label stopped with $message"
}
# repair_antennas names its diodes ANTENNA_ and a number that it counts
# from the diodes already placed, so after the stage has taken diodes off
# the next name can be one that a kept diode has: on run F07's layout the
# first antenna round then stopped with a segmentation fault in
# RepairAntennas::setDiodeLoc (record E03). The kept diodes get names of
# their own first.
# A second route session (the hold pass) finds the names of the first, and
# counts on from the highest.
set first_name 0
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_ROUTE_([0-9]+)$} [$inst getName] -> number]} {
        set first_name [expr {max($first_name, $number)}]
    }
}
set renamed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CAL_ECO_DIODE_CELL)} continue
    if {![regexp {^ANTENNA_[0-9]+$} [$inst getName]]} continue
    incr renamed
    if {![$inst rename "ANTENNA_ROUTE_[expr {$first_name + $renamed}]"]} {
        error "eco_route: cannot rename [$inst getName]"
    }
}
eco_note "route: $renamed antenna diodes renamed ANTENNA_ROUTE_[expr {$first_name + 1}] to ANTENNA_ROUTE_[expr {$first_name + $renamed}]"

# The antenna repair uses the global router's layers.
set_global_routing_layer_adjustment met1 $::env(CAL_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(CAL_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(CAL_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(CAL_GRT_ADJUST_MET4)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$rerouted} {
    eco_detailed_route first
    # Saved before the antenna rounds, for a look at the route if a round fails
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas
        eco_detailed_route antenna_$round
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} { error "eco_route: the design has unrouted nets" }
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
