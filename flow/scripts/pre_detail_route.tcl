# ==============================================================================
# pre_detail_route.tcl    global route guides handed to the detailed router
# ==============================================================================

# The global route is allowed to end with overflow, which goes on to the
# detailed router (GLOBAL_ROUTE_ARGS). When it does, the global router marks
# every guide of that route congested, and the stock route stage then refuses
# to start (no routes). The guides are written again unmarked, with their
# layers, boxes and flags, and the count is logged.
set block [ord::get_db_block]
set marked {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            lappend marked [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
    }
}
if {[llength $marked]} {
    foreach net [lsort -unique [lmap entry $marked {lindex $entry 0}]] {
        foreach guide [$net getGuides] {
            if {[$guide isCongested]} { odb::dbGuide_destroy $guide }
        }
    }
    foreach entry $marked {
        lassign $entry net layer via_layer box jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}
puts "pre_detail_route: [llength $marked] guides of a congested global route handed on unmarked"
