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
$west_rows setMaxDensity $::env(CAL_WEST_ROWS_SITES)
set south_channel [odb::dbBlockage_create $fp_block [expr {round($core_x0 * $fp_dbu)}] [expr {round($core_y0 * $fp_dbu)}] \
    [expr {round($street_x0 * $fp_dbu)}] [expr {round($band_y0 * $fp_dbu)}]]
$south_channel setSoft
puts "channels: soft blockages over the west leg rows above $band_y1 um and the south edge channel west of $street_x0 um"

# Channel mouths and band faces

# In run F03 the detailed router's violations gathered where channels open
# into the logic band, at the notch corner and in the south edge channel
# under the solver store, all placed at 57 to 70% density. Those areas get
# soft blockages that leave global placement only a share of their sites,
# which it fills to about that share of its target density. Legalization
# and repair ignore them. Strips along the memory faces that face the band
# are optional: with them the middle of the band was placed at up to 79%
# (study P06).
set mouth_depth  $::env(CAL_MOUTH_DEPTH)
set mouth_margin $::env(CAL_MOUTH_MARGIN)
set face_depth   $::env(CAL_FACE_DEPTH)

proc sparse_box {x0 y0 x1 y1 {sites ""}} {
    if {$sites eq ""} { set sites $::env(CAL_SPARSE_SITES) }
    if {$sites >= 100} return
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $sites
    puts [format "channels: %s%% of sites from %.1f %.1f to %.1f %.1f" $sites $x0 $y0 $x1 $y1]
}

proc macro_box {name} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set box [[$block findInst $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
}

# The south row faces the band with its north faces, the lower west-leg row
# with its south faces. A row's last gap in the west leg is the channel along
# the notch's west edge, which opens at the notch corner.
foreach {row side} {south north lower south} {
    set names [dict get $row_names $row]
    for {set i 0} {$i < [llength $names]} {incr i} {
        lassign [macro_box [lindex $names $i]] x0 y0 x1 y1
        if {$face_depth > 0 && $side eq "north"} {
            sparse_box $x0 $y1 $x1 [expr {$y1 + $face_depth}]
        } elseif {$face_depth > 0} {
            sparse_box $x0 [expr {$y0 - $face_depth}] $x1 $y0
        }
        if {$i + 1 < [llength $names]} {
            lassign [macro_box [lindex $names $i+1]] next_x0 next_y0 next_x1 next_y1
            set gap_x1 $next_x0
            set edge [expr {$side eq "north" ? max($y1, $next_y1) : min($y0, $next_y0)}]
        } elseif {$side eq "south" && $x1 < $core_nx} {
            set gap_x1 $core_nx
            set edge $y0
        } else {
            continue
        }
        if {$gap_x1 == $core_nx} {
            # The notch corner: a hot spot, see below
            lassign $::env(CAL_NOTCH_BOX) south east
            sparse_box [expr {$x1 - $mouth_margin}] [expr {min($edge - $mouth_depth, $core_ny - $south)}] \
                [expr {$core_nx + max($mouth_margin, $east)}] $core_ny $::env(CAL_HOT_SITES)
            continue
        }
        sparse_box [expr {$x1 - $mouth_margin}] [expr {$edge - $mouth_depth}] [expr {$gap_x1 + $mouth_margin}] [expr {$edge + $mouth_depth}]
    }
}

# Lanes band

# The global placer takes one target density for the whole core, and its
# timing-driven passes raise it with the buffers they add (0.65 to 0.68 in
# run F12), so the lanes, which fill the band under the lower west-leg row,
# were placed above the 65% that the plan allows. The band from the west
# edge to the lower row's east end keeps a share of its sites.
lassign [macro_box [lindex [dict get $row_names lower] end]] x0 y0 x1 y1
sparse_box $core_x0 $band_y0 $x1 $band_y1 $::env(CAL_LANES_SITES)

# The solver store's write face lies on the south edge channel.
lassign [macro_box [lindex [dict get $row_names south] end]] x0 y0 x1 y1
sparse_box $x0 $core_y0 $core_x1 $y0

# Router hot spots

# In run F04 the detailed router's last violations, mostly met1 shorts and
# spacing among small logic cells placed at 55 to 65%, gathered in two kinds
# of place. One is the band over the east part of a south-row memory's read
# face, between the upper half of its dout1 pins and its addr1 pins, all on
# met4: about 400 of 1,308 violations after seven iterations lay in one
# 50 um square there over the solver store, and 100 over the first transfer
# table. The other is the band at the notch corner, where the channel along
# the notch's west edge and the core_clk trunk round the corner meet the
# band. The notch corner's mouth box above reaches further south and east,
# and each read face gets a strip from its dout1[16] pin east to the next
# mouth box or the macro's end, to the read face depth; both keep a lower
# share of sites.
set names [dict get $row_names south]
for {set i 0} {$i < [llength $names] && $::env(CAL_READ_FACE_DEPTH) > 0} {incr i} {
    set name [lindex $names $i]
    lassign [macro_box $name] x0 y0 x1 y1
    set pin [[[ord::get_db_block] findInst $name] findITerm "dout1\[16\]"]
    if {$pin eq "NULL"} { error "channels: $name has no dout1\[16\]" }
    set start [expr {[[$pin getBBox] xMin] / double($fp_dbu)}]
    set end [expr {$i + 1 < [llength $names] ? $x1 - $mouth_margin : $x1}]
    sparse_box $start $y1 $end [expr {$y1 + $::env(CAL_READ_FACE_DEPTH)}] $::env(CAL_HOT_SITES)
}
