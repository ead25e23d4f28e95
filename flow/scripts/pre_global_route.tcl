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
