# ==============================================================================
# channels.tcl    soft blockages over macro channels and rows
# ==============================================================================

# Global placement would fill the side channels between memories with logic,
# and global routing then overflows at their mouths. Every east or west face
# whose channel is narrower than a data channel gets a soft blockage over it,
# which keeps global placement out and still lets legalization and repair use it.

source $::env(CAL_FLOW_SCRIPTS)/arrangement.tcl

set narrow [expr {$data_channel * $fp_dbu}]
set boxes {}
foreach inst [$fp_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
}

set count 0
foreach box $boxes {
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x1 [$box xMax]
    set right [expr {round(($y1 > $core_ny * $fp_dbu ? $core_nx : $core_x1) * $fp_dbu)}]
    foreach other $boxes {
        if {$other eq $box || [$other yMax] <= $y0 || [$other yMin] >= $y1 || [$other xMin] < $x1} continue
        set right [expr {min($right, [$other xMin])}]
    }
    if {$right - $x1 > 0 && $right - $x1 < $narrow} {
        set blockage [odb::dbBlockage_create $fp_block $x1 $y0 $right $y1]
        $blockage setSoft
        incr count
    }
    set x0 [$box xMin]
    set left [expr {round($core_x0 * $fp_dbu)}]
    foreach other $boxes {
        if {$other eq $box || [$other yMax] <= $y0 || [$other yMin] >= $y1 || [$other xMax] > $x0} continue
        set left [expr {max($left, [$other xMax])}]
    }
    # A channel shared by two macros is blocked once, from its west side.
    set shared [expr {$left > round($core_x0 * $fp_dbu)}]
    if {!$shared && $x0 - $left > 0 && $x0 - $left < $narrow} {
        set blockage [odb::dbBlockage_create $fp_block $left $y0 $x0 $y1]
        $blockage setSoft
        incr count
    }
}
puts "channels: $count soft blockages"

# West leg rows and south edge channel

# At the 45% outline global placement filled the channels and corridors of
# the west leg's two memory rows with band logic, and the nets among those
# cells crossed the rows. The rows and their channels up to the north edge
# get one soft blockage, and so does the south edge channel under the two
# transfer tables of the south row, whose logic otherwise reaches the band
# through the street.
set west_rows [odb::dbBlockage_create $fp_block [expr {round($core_x0 * $fp_dbu)}] [expr {round($band_y1 * $fp_dbu)}] \
    [expr {round($core_nx * $fp_dbu)}] [expr {round($core_y1 * $fp_dbu)}]]
$west_rows setSoft
set south_channel [odb::dbBlockage_create $fp_block [expr {round($core_x0 * $fp_dbu)}] [expr {round($core_y0 * $fp_dbu)}] \
    [expr {round($street_x0 * $fp_dbu)}] [expr {round($band_y0 * $fp_dbu)}]]
$south_channel setSoft
puts "channels: soft blockages over the west leg rows above $band_y1 um and the south edge channel west of $street_x0 um"

