# ==============================================================================
# pre_global_route.tcl    layer adjustments, rules and padding for routing
# ==============================================================================

# Vertical capacity between the memories is what limits the route, so met3
# and met4 keep their full capacity and only the cell layers are derated.
set_global_routing_layer_adjustment met1 $::env(CAL_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(CAL_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(CAL_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(CAL_GRT_ADJUST_MET4)

# With the tree builder's non-default rules on the clock nets, global route
# drops the rule of one net after every 30 iterations that leave overflow
# (GRT-0273) and starts again. Clock nets are routed at the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# conb_1 abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Memory input buffers and long wires
# ------------------------------------------------------------------------------

# A memory input has 0.06 um2 of gate area, so a long wire into it took up
# to 77 antenna diodes, and its slew reached 3.9 ns (run F05). Each input
# whose driver stands farther away than the reach gets a buffer just outside
# the macro face, which leaves the long wire ending on a cell input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found px py
        lassign [$driver getAvgXY] found dx dy
        if {(abs($px - $dx) + abs($py - $dy)) / double($dbu) <= $::env(CAL_MACRO_BUFFER_REACH)} continue

        # Just outside the face that holds the pin
        set offset [expr {5 * $dbu}]
        set faces [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset}] $py] \
                        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] $py] \
                        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $offset}]] \
                        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $offset}]]]
        lassign [lindex [lsort -real -index 0 $faces] 0] gap bx by
        set name [string map {. _ / _ [ _ ] _} [$inst getName]_[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell $::env(CAL_MACRO_BUFFER) \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] \
            -buffer_name input_$name -net_name input_net_$name
        incr macro_buffers
    }
}
puts "pre_global_route: $macro_buffers memory input buffers"

# Repair before routing keeps margins for the slew and capacitance that the
# extracted layout adds to the placement estimate, and buffers wires over
# the length where one is set.
set wire_args {}
if {$::env(CAL_MAX_WIRE_LENGTH) > 0} { set wire_args [list -max_wire_length $::env(CAL_MAX_WIRE_LENGTH)] }
repair_design {*}$wire_args -slew_margin $::env(CAL_GRT_SLEW_MARGIN) -cap_margin $::env(CAL_GRT_CAP_MARGIN)
detailed_placement
check_placement

# The stage's own repair after global route takes the same margins.
set ::env(SLEW_MARGIN) $::env(CAL_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(CAL_GRT_CAP_MARGIN)

# The stage's incremental routes, around repair and power recovery, do not
# take GLOBAL_ROUTE_ARGS and stop on the overflow that the first route left
# to the detailed router (GRT-0116). They get -allow_congestion as well.
if {[info commands ::cal_stock_global_route] eq ""} {
    rename ::global_route ::cal_stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::cal_stock_global_route {*}$args]
    }
}
