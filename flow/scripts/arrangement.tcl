# ==============================================================================
# arrangement.tcl    macro slots and streets from the core outline
# ==============================================================================

# Memories stand in three rows. The south row spans the whole width with two
# transfer tables and the solver store in the east leg, which leaves a street
# between the second table and the solver store for the register bus, the
# core_clk trunk and the south pins. The other four memories form two rows
# at the north end of the west leg: a transfer table and the target table
# on top, a transfer table and the coefficient store below them, beside the
# notch corner. Between the south row and the west leg's rows lies the logic
# band, which joins the east leg, so the lanes, the Gram unit and the solver
# share one region and only the tone link and the west leg's memories reach
# across the rows.

# Each table has its own read bus, while table_write drives one write bus to
# all four, so read faces (port 1 data) face the logic band and write faces
# take the far sides. R0 puts port 0 data on the south face and port 1 data
# on the north face, MX the reverse. The south row is R0, the lower west-leg
# row MX and the upper row R0, so the two west-leg rows share one channel of
# write faces.

set slots {
    u_xfer0.u_macro         south  R0
    u_xfer1.u_macro         south  R0
    u_solver_store.u_macro  south  R0
    u_xfer2.u_macro         lower  MX
    u_coef_store.u_macro    lower  MX
    u_xfer3.u_macro         upper  R0
    u_target.u_macro        upper  R0
}

set fp_block [ord::get_db_block]
set fp_dbu   [$fp_block getDbUnitsPerMicron]

# Core outline: bounding box and the notch corner
set fp_points [$fp_block getCoreAreaPolygon]
set fp_points [$fp_points getPoints]
set fp_xs {}
set fp_ys {}
for {set i 0} {$i < [$fp_points size]} {incr i} {
    set point [$fp_points get $i]
    lappend fp_xs [expr {[$point getX] / double($fp_dbu)}]
    lappend fp_ys [expr {[$point getY] / double($fp_dbu)}]
}
set core_x0 [tcl::mathfunc::min {*}$fp_xs]
set core_y0 [tcl::mathfunc::min {*}$fp_ys]
set core_x1 [tcl::mathfunc::max {*}$fp_xs]
set core_y1 [tcl::mathfunc::max {*}$fp_ys]
# The notch corner is the vertex that lies inside the bounding box.
set core_nx $core_x1
set core_ny $core_y1
foreach x $fp_xs y $fp_ys {
    if {$x > $core_x0 && $x < $core_x1 && $y > $core_y0 && $y < $core_y1} {
        set core_nx $x
        set core_ny $y
    }
}

set data_channel $::env(CAL_DATA_CHANNEL)
set side_channel $::env(CAL_SIDE_CHANNEL)
set edge_data    $::env(CAL_EDGE_DATA)
set edge_side    $::env(CAL_EDGE_SIDE)

# A memory's top edge must lie at most 0.4 um above a boundary of the
# global router's 6.9 um tiles. At 1.0 um the row of tiles above the edge
# loses its vertical capacity and overflows along the whole face.
set ::macro_top_offset 0.4
proc macro_y {lowest height} {
    set top [expr {ceil(($lowest + $height - $::macro_top_offset) / 6.9 - 1e-9) * 6.9 + $::macro_top_offset}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}
proc macro_y_below {highest height} {
    set top [expr {floor(($highest - $::macro_top_offset) / 6.9 + 1e-9) * 6.9 + $::macro_top_offset}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}
proc site_x {x} { return [expr {ceil($x / 0.46 - 1e-9) * 0.46}] }

# Macro sizes by master
set macro_size [dict create]
foreach inst [$fp_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set macro_size [$inst getName] [list \
        [expr {[$master getWidth] / double($fp_dbu)}] [expr {[$master getHeight] / double($fp_dbu)}]]
}
foreach {name row orient} $slots {
    if {![dict exists $macro_size $name]} { error "arrangement: no macro $name in the design" }
}
if {[dict size $macro_size] != [llength $slots] / 3} {
    error "arrangement: the design has [dict size $macro_size] macros, the slots [expr {[llength $slots] / 3}]"
}

# x positions: each row fills from the west edge with side channels between
# macros; the south row's last macro goes to the east edge.
set placement [dict create]
set row_names [dict create]
foreach {name row orient} $slots { dict lappend row_names $row $name }
set row_x [dict create]
dict for {row names} $row_names {
    set x [site_x [expr {$core_x0 + $edge_side}]]
    foreach name $names {
        set width [lindex [dict get $macro_size $name] 0]
        if {$row eq "south" && $name eq [lindex $names end]} {
            set x [expr {floor(($core_x1 - $edge_side - $width) / 0.46) * 0.46}]
        }
        dict set row_x $name $x
        set x [site_x [expr {$x + $width + $side_channel}]]
    }
}

# y positions: the south row stands on the south edge channel; in the west
# leg each column stacks down from the north edge channel, so every data
# channel between two memories is one data channel wide.
# The lower row is placed last, under the upper row's macros.
set ordered {}
foreach pass {first last} {
    foreach {name row orient} $slots {
        if {($row eq "lower") == ($pass eq "last")} { lappend ordered $name $row $orient }
    }
}
foreach {name row orient} $ordered {
    lassign [dict get $macro_size $name] width height
    set x [dict get $row_x $name]
    switch $row {
        south {
            set y [macro_y [expr {$core_y0 + $edge_data}] $height]
        }
        upper {
            set y [macro_y_below [expr {$core_y1 - $edge_data}] $height]
        }
        lower {
            set above $core_y1
            foreach {other other_row other_orient} $slots {
                if {$other_row eq "upper" && abs([dict get $row_x $other] - $x) < 1.0} {
                    set above [lindex [dict get $placement $other] 1]
                }
            }
            set y [macro_y_below [expr {$above - $data_channel}] $height]
        }
        default { error "arrangement: unknown row $row" }
    }
    dict set placement $name [list $x $y $orient $width $height]
}

# Every macro keeps its edge channels inside the L.
dict for {name slot} $placement {
    lassign $slot x y orient width height
    set right [expr {$x + $width + $edge_side}]
    set top [expr {$y + $height + $edge_data}]
    if {$right > $core_x1 + 1e-6 || $top > $core_y1 + 1e-6 ||
        ($right > $core_nx + 1e-6 && $top > $core_ny + 1e-6)} {
        error "arrangement: $name at ($x, $y) leaves no edge channel inside the core"
    }
}

# Streets and bands that pins and checks refer to
set south_names [dict get $row_names south]
lassign [dict get $placement [lindex $south_names end-1]] xa ya oa wa ha
lassign [dict get $placement [lindex $south_names end]] xs ys os ws hs
set street_x0 [expr {$xa + $wa}]
set street_x1 $xs
set band_y0 0.0
foreach name $south_names {
    lassign [dict get $placement $name] x y orient width height
    set band_y0 [expr {max($band_y0, $y + $height)}]
}
set band_y1 $core_y1
foreach name [dict get $row_names lower] {
    set band_y1 [expr {min($band_y1, [lindex [dict get $placement $name] 1])}]
}
if {$band_y1 - $band_y0 < 2 * $data_channel} {
    error "arrangement: the logic band between the rows is [expr {$band_y1 - $band_y0}] um tall"
}
