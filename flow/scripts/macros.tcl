# ==============================================================================
# macros.tcl    memory placement by slot
# ==============================================================================

source $::env(CAL_FLOW_SCRIPTS)/arrangement.tcl

# place_macro aligns the pins to the tracks, which lifts the top edge by up
# to half a micron. The macro is moved back so that its top edge lies where
# the arrangement put it.
dict for {name slot} $placement {
    lassign $slot x y orient width height
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$fp_block findInst $name]
    set shift [expr {round(($y + $height) * $fp_dbu) - [[$inst getBBox] yMax]}]
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {$location_y + $shift}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-24s %-3s at %8.2f %8.2f, top edge %8.3f" $name $orient \
        [expr {[$box xMin] / double($fp_dbu)}] [expr {[$box yMin] / double($fp_dbu)}] \
        [expr {[$box yMax] / double($fp_dbu)}]]
}
