# ==============================================================================
# clock_trunks.tcl    planned clock trunks, gate copies and tap nets
# ==============================================================================

# ORFS sources this hook inside a procedure, so the state that the procedures
# below share lives in the clock_trunks namespace.

source $::env(CAL_FLOW_SCRIPTS)/arrangement.tcl

namespace eval clock_trunks {
    variable block   [ord::get_db_block]
    variable dbu     [[ord::get_db_block] getDbUnitsPerMicron]
    variable macros  {}
    variable spacing $::env(CAL_TRUNK_SPACING)
    variable first   $::env(CAL_TRUNK_FIRST)
    variable trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    variable small_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
    variable large_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
    variable pad_master   [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    variable balance_pad  [[ord::get_db] findMaster $::env(CAL_BALANCE_PAD)]
    # The cell of the leaf balance pad that drives a leaf's input where the
    # balance pad cell would leave it over CAL_BALANCE_PAD_SLEW (0: off)
    variable pad_driver   [[ord::get_db] findMaster $::env(CAL_BALANCE_PAD_DRIVER)]
    variable leaf_master  [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    # Trunk segments of each tree: {x0 y0 x1 y1 driving-net}
    variable segments [dict create]
    variable taps {}
    variable serial 0
    variable built 0
    # Arrival at each trunk piece's driver output, timed once per tree, and
    # the gate copies that hang on each piece
    variable piece_arrivals [dict create]
    variable piece_copies [dict create]
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# A point in um moved out of any macro, to the nearest side plus a margin,
# so that legalization has a short way to go.
proc clock_trunks::free_point {x y} {
    variable macros
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x0 - 5}] $y [expr {$x - $x0}]] [list [expr {$x1 + 5}] $y [expr {$x1 - $x}]] \
                        [list $x [expr {$y0 - 5}] [expr {$y - $y0}]] [list $x [expr {$y1 + 5}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [list $x $y]
}

# Whether a point in um lies inside a macro or the notch
proc clock_trunks::in_macro {x y} {
    variable macros
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

proc clock_trunks::place_cell {master name x y} {
    variable block
    variable dbu
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "clock_trunks: cannot create $name" }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer at (x, y) fed from net; returns its output net.
proc clock_trunks::buffer {master name x y net} {
    variable block
    set inst [place_cell $master $name $x $y]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block net_$name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# A repeater at (x, y) fed from net: a clkinv_8 and beside it a clkinv_16
# that drives the output net. At ss the pair takes about 0.30 ns over
# 550 um of met3, where a clkbuf_16 takes 0.33 ns over 400 um, because the
# buffer is two weak stages inside.
proc clock_trunks::repeater {name x y net} {
    variable block
    variable small_inverter
    variable large_inverter
    set first [place_cell $small_inverter ${name}_pre $x $y]
    [$first findITerm A] connect $net
    set middle [odb::dbNet_create $block net_${name}_pre]
    $middle setSigType CLOCK
    [$first findITerm Y] connect $middle
    set second [place_cell $large_inverter $name [expr {$x + 4}] $y]
    [$second findITerm A] connect $middle
    set output [odb::dbNet_create $block net_$name]
    $output setSigType CLOCK
    [$second findITerm Y] connect $output
    return $output
}

# The point at a distance along a polyline in um
proc clock_trunks::walk {points along} {
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$along <= $length + 1e-9 && $length > 0} {
            set part [expr {$along / $length}]
            return [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
        }
        set along [expr {$along - $length}]
        set x0 $x1
        set y0 $y1
    }
    return [list $x0 $y0]
}

proc clock_trunks::length {points} {
    set total 0.0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
        set x0 $x1
        set y0 $y1
    }
    return $total
}

# Repeaters along a polyline in um, the first at the first distance (the
# ddc_clk lines' own), since a clkbuf_16 drives that piece, then one at
# each spacing after it, and one on the end point unless the line ends on a
# pin. Trunk lines record the
# net that drives each straight piece, for the taps to find. Returns the net
# that reaches the end point.
proc clock_trunks::lay_line {tree name points net {end_buffer 1}} {
    variable spacing
    variable segments
    set total [length $points]
    set stops {}
    variable first
    set start [expr {$tree eq "ddc_clk" ? $::env(CAL_DDC_TRUNK_FIRST) : $first}]
    for {set along $start} {$along < $total - 1.0} {set along [expr {$along + $spacing}]} { lappend stops $along }
    if {$end_buffer} { lappend stops $total }
    set corners {}
    set along 0.0
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set along [expr {$along + abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend corners $along
        set x0 $x1
        set y0 $y1
    }
    set breaks [lsort -real -unique [concat 0.0 $corners $stops]]
    set count 0
    for {set i 0} {$i < [llength $breaks] - 1} {incr i} {
        set from [lindex $breaks $i]
        set to [lindex $breaks $i+1]
        if {$tree ne ""} { dict lappend segments $tree [list {*}[walk $points $from] {*}[walk $points $to] $net] }
        if {[lsearch -real $stops $to] >= 0} {
            set net [repeater ${name}_[incr count] {*}[walk $points $to] $net]
        }
    }
    if {$tree ne ""} { dict lappend segments $tree [list {*}[walk $points $total] {*}[walk $points $total] $net] }
    return $net
}

proc clock_trunks::is_memory {sink} {
    return [[[[lindex $sink 0] getInst] getMaster] isBlock]
}

# The trunk point nearest to (x, y) on a piece whose driver's output the
# clock reaches by the time given, at the slow corner, as {x y net
# direction}. The pieces are timed once, before any gate copy hangs on
# them, because a copy's clock pin adds only a few femtofarads, and a piece
# takes at most CAL_PIECE_COPIES copies, because nine copies on one piece
# in study C05 slowed it past the gate window.
proc clock_trunks::early_point {tree x y time} {
    variable segments
    variable piece_arrivals
    variable piece_copies
    if {![dict exists $piece_arrivals $tree]} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        sta::delays_invalid
        sta::arrivals_invalid
        set times [dict create]
        foreach segment [dict get $segments $tree] {
            set net [lindex $segment 4]
            if {![dict exists $times [$net getName]]} {
                dict set times [$net getName] [arrival [pin_name [driver_of $net]]]
            }
        }
        dict set piece_arrivals $tree $times
    }
    set candidates {}
    foreach segment [dict get $segments $tree] {
        lassign $segment x0 y0 x1 y1 net
        if {[dict get $piece_arrivals $tree [$net getName]] > $time} continue
        set full [expr {[dict exists $piece_copies [$net getName]] &&
                        [dict get $piece_copies [$net getName]] >= $::env(CAL_PIECE_COPIES)}]
        set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
        set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
        set direction [expr {$x0 == $x1 ? "vertical" : "horizontal"}]
        lappend candidates [list $px $py $net [expr {abs($px - $x) + abs($py - $y)}] $direction $full]
    }
    if {![llength $candidates]} { error "clock_trunks: no trunk point of $tree reached by $time ns" }

    # A point whose way off the trunk crosses a macro costs the route along
    # the trunk that lay_private lays, so candidates are taken nearest first
    # until the direct distance alone exceeds the best cost. The best point
    # on a free piece is taken unless a full piece saves more than
    # CAL_PIECE_SAVING um of route: on run F08's placement the read
    # registers beside xfer3's north face found the band pieces full and
    # hung on the stem, 1 mm farther round.
    lassign [nearest $tree $x $y] nx ny
    set bests [dict create free {} any {}]
    foreach pass {free any} {
        set best {}
        foreach candidate [lsort -real -index 3 $candidates] {
            lassign $candidate px py net distance direction full
            if {$pass eq "free" && $full} continue
            if {[llength $best] && $distance >= [lindex $best 3]} break
            set corner [expr {$direction eq "horizontal" ? [list $px $y] : [list $x $py]}]
            if {[crosses_macro [list [list $px $py] $corner [list $x $y]]]} {
                set distance [expr {[length [trunk_path $tree [list $px $py] [list $nx $ny]]] + abs($nx - $x) + abs($ny - $y)}]
            }
            if {![llength $best] || $distance < [lindex $best 3]} {
                set best [list $px $py $net $distance $direction]
            }
        }
        dict set bests $pass $best
    }
    set best [dict get $bests free]
    set any [dict get $bests any]
    if {![llength $best] || [lindex $best 3] - [lindex $any 3] > $::env(CAL_PIECE_SAVING)} { set best $any }
    # Copies on one piece stand 15 um apart along it, so that legalization
    # does not have to pull a stack of copies and pads apart.
    lassign $best px py net distance direction
    set count [expr {[dict exists $piece_copies [$net getName]] ? [dict get $piece_copies [$net getName]] : 0}]
    foreach segment [dict get $segments $tree] {
        lassign $segment x0 y0 x1 y1 piece_net
        if {$piece_net ne $net || ($x0 == $x1 && $y0 == $y1)} continue
        if {$px < min($x0, $x1) - 0.5 || $px > max($x0, $x1) + 0.5 || $py < min($y0, $y1) - 0.5 || $py > max($y0, $y1) + 0.5} continue
        set shift [expr {15.0 * $count}]
        if {$direction eq "horizontal"} {
            set px [expr {$px + $shift <= max($x0, $x1) ? $px + $shift : $px - $shift}]
        } else {
            set py [expr {$py + $shift <= max($y0, $y1) ? $py + $shift : $py - $shift}]
        }
        break
    }
    dict incr piece_copies [$net getName]
    return [list $px $py $net $direction]
}

# The point of a tree's trunk nearest to (x, y), with its driving net
proc clock_trunks::nearest {tree x y} {
    variable segments
    set best {}
    foreach segment [dict get $segments $tree] {
        lassign $segment x0 y0 x1 y1 net
        set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
        set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 3]} {
            set best [list $px $py $net $distance [expr {$x0 == $x1 ? "vertical" : "horizontal"}]]
        }
    }
    return $best
}

# Sinks as {iterm x y} in um
proc clock_trunks::sinks_of {net {skip {}}} {
    variable dbu
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $skip} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $sinks
}

proc clock_trunks::centroid {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc clock_trunks::farthest {sinks x y} {
    set far 0.0
    foreach sink $sinks {
        set far [expr {max($far, abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y))}]
    }
    return $far
}

# The centroid, moved toward the middle of the sinks' bounding box until no
# sink lies farther than the reach.
proc clock_trunks::spot {sinks reach} {
    lassign [centroid $sinks] cx cy
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    for {set step 0} {$step <= 10} {incr step} {
        set x [expr {$cx + ($mx - $cx) * $step / 10.0}]
        set y [expr {$cy + ($my - $cy) * $step / 10.0}]
        if {[farthest $sinks $x $y] <= $reach} break
    }
    return [list $x $y]
}

# Sinks cut into groups of about equal count, each cut across the longer
# side at the widest gap within the slack (a share of the count) of the even
# cut, so that outlying sinks part from the rest early.
proc clock_trunks::bisect {sinks count {slack 0.2}} {
    if {$count <= 1 || [llength $sinks] < 2} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set size [llength $sorted]
    set first [expr {$count / 2}]
    set middle [expr {round($size * $first / double($count))}]
    set low [expr {max(1, round($middle - $slack * $size))}]
    set high [expr {min($size - 1, round($middle + $slack * $size))}]
    set cut [expr {min(max($middle, 1), $size - 1)}]
    set widest -1.0
    for {set i $low} {$i <= $high} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
        if {$gap > $widest + 1e-9} {
            set widest $gap
            set cut $i
        }
    }
    set part [expr {max(1, min($count - 1, round($count * $cut / double($size))))}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $part $slack] \
                   [bisect [lrange $sorted $cut end] [expr {$count - $part}] $slack]]
}

# Sinks linked into groups wherever two lie within the distance, and groups
# over the size cut again
proc clock_trunks::link {sinks distance size} {
    set groups {}
    set left $sinks
    while {[llength $left]} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        for {set i 0} {$i < [llength $group]} {incr i} {
            lassign [lindex $group $i] -> x y
            set rest {}
            foreach sink $left {
                if {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y) <= $distance} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set left $rest
        }
        lappend groups {*}[bisect $group [expr {int(ceil([llength $group] / double($size)))}]]
    }
    return $groups
}

proc clock_trunks::move_sinks {sinks net} {
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# Buffers from the trunk point to a destination, leaving the trunk at right
# angles; returns the net that reaches the destination.
proc clock_trunks::lay_route {name from to net end_buffer} {
    variable spacing
    lassign $from x0 y0 direction
    lassign $to x1 y1
    set corner [expr {$direction eq "horizontal" ? [list $x0 $y1] : [list $x1 $y0]}]
    set points [list [list $x0 $y0] $corner [list $x1 $y1]]
    if {!$end_buffer && [length $points] <= $spacing / 4.0} { return $net }
    return [lay_line "" $name $points $net $end_buffer]
}

# Whether a path of points crosses a macro, less a margin of 2 um
proc clock_trunks::crosses_macro {points} {
    variable macros
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        foreach box $macros {
            lassign $box bx0 by0 bx1 by1
            if {max($x0, $x1) > $bx0 + 2 && min($x0, $x1) < $bx1 - 2 &&
                max($y0, $y1) > $by0 + 2 && min($y0, $y1) < $by1 - 2} { return 1 }
        }
        set x0 $x1
        set y0 $y1
    }
    return 0
}

# The points along a tree's trunk from one trunk point to another. The
# pieces form a graph whose nodes are their end points, split wherever a
# branch starts inside a piece, and the branches that start at the root
# port are joined there.
proc clock_trunks::trunk_path {tree from to} {
    variable segments
    set pieces {}
    foreach segment [dict get $segments $tree] {
        lassign $segment x0 y0 x1 y1
        if {$x0 != $x1 || $y0 != $y1} { lappend pieces [list $x0 $y0 $x1 $y1] }
    }
    set points [list $from $to]
    foreach piece $pieces { lappend points [lrange $piece 0 1] [lrange $piece 2 3] }
    set split {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set cuts [list [list $x0 $y0] [list $x1 $y1]]
        foreach point $points {
            lassign $point px py
            if {$px >= min($x0, $x1) - 0.5 && $px <= max($x0, $x1) + 0.5 &&
                $py >= min($y0, $y1) - 0.5 && $py <= max($y0, $y1) + 0.5} { lappend cuts [list $px $py] }
        }
        set axis [expr {$x0 == $x1 ? 1 : 0}]
        set cuts [lsort -real -index $axis $cuts]
        for {set i 0} {$i < [llength $cuts] - 1} {incr i} { lappend split [list {*}[lindex $cuts $i] {*}[lindex $cuts $i+1]] }
    }
    set key {{x y} {format %.1f,%.1f $x $y}}
    set edges [dict create]
    foreach piece $split {
        lassign $piece x0 y0 x1 y1
        set a [apply $key $x0 $y0]
        set b [apply $key $x1 $y1]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict lappend edges $a [list $b $length]
        dict lappend edges $b [list $a $length]
    }
    set starts [lmap segment [dict get $segments $tree] {lrange $segment 0 1}]
    foreach a $starts {
        foreach b $starts {
            set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
            if {$length > 0 && $length < 60} {
                dict lappend edges [apply $key {*}$a] [list [apply $key {*}$b] $length]
            }
        }
    }
    set source [apply $key {*}$from]
    set target [apply $key {*}$to]
    set distance [dict create $source 0.0]
    set previous [dict create]
    set open [list $source]
    while {[llength $open]} {
        set best 0
        for {set i 1} {$i < [llength $open]} {incr i} {
            if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best]]} { set best $i }
        }
        set node [lindex $open $best]
        set open [lreplace $open $best $best]
        if {$node eq $target} break
        if {![dict exists $edges $node]} continue
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set total [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $total < [dict get $distance $next] - 1e-6} {
                if {![dict exists $distance $next]} { lappend open $next }
                dict set distance $next $total
                dict set previous $next $node
            }
        }
    }
    if {![dict exists $distance $target]} { error "clock_trunks: no trunk path of $tree from $from to $to" }
    set path {}
    for {set node $target} {1} {set node [dict get $previous $node]} {
        set path [linsert $path 0 [split $node ,]]
        if {$node eq $source} break
    }
    return $path
}

# A route from a trunk point to a destination: at right angles off the
# trunk where that path crosses no macro, or else along the trunk to its
# point nearest the destination and off it there. Returns the net that
# reaches the destination.
proc clock_trunks::lay_private {tree name from to net end_buffer} {
    lassign $from x0 y0 direction
    lassign $to x1 y1
    set corner [expr {$direction eq "horizontal" ? [list $x0 $y1] : [list $x1 $y0]}]
    set points [list [list $x0 $y0] $corner [list $x1 $y1]]
    if {[crosses_macro $points]} {
        lassign [nearest $tree $x1 $y1] nx ny trunk_net distance near_direction
        set points [trunk_path $tree [list $x0 $y0] [list $nx $ny]]
        set corner [expr {$near_direction eq "horizontal" ? [list $nx $y1] : [list $x1 $ny]}]
        lappend points $corner [list $x1 $y1]
    }
    return [lay_line "" $name $points $net $end_buffer]
}

# A tap: a buffer on the trunk at the point nearest the destination, and a
# route from there to a driver at the destination unless the tap buffer is
# near enough to drive it. Returns the net that reaches the destination.
proc clock_trunks::add_tap {name tree x y} {
    variable spacing
    variable trunk_master
    lassign [nearest $tree $x $y] tx ty trunk_net distance direction
    set reach [buffer $trunk_master clock_${name}_tap $tx $ty $trunk_net]
    if {$distance > $spacing / 4.0} {
        set reach [lay_private $tree clock_${name}_route [list $tx $ty $direction] [list $x $y] $reach 1]
    }
    return $reach
}

proc clock_trunks::extent {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups halved until none spans more than the leaf span (half perimeter,
# um) or holds more than the leaf count, so that outlying sinks get a leaf
# of their own and every leaf of a planned level can drive its sinks
# itself. In run F04 a leaf of the solver gate spread over 578 by 680 um,
# and the tree builder's buffer below it drove 14 far flops with up to
# 311 ps of slew at tt.
proc clock_trunks::spread {groups} {
    set result {}
    foreach group $groups {
        set wide [expr {$::env(CAL_LEAF_SPAN) > 0 && [extent $group] > $::env(CAL_LEAF_SPAN)}]
        if {[llength $group] < 2 || (!$wide && [llength $group] <= $::env(CAL_LEAF_SINKS))} {
            lappend result $group
        } else {
            lappend result {*}[spread [bisect $group 2]]
        }
    }
    return $result
}

proc clock_trunks::compact {sinks} {
    return [expr {[llength $sinks] <= $::env(CAL_LEAF_SINKS) && [extent $sinks] <= $::env(CAL_LEAF_EXTENT)}]
}

# A leaf: a driver at the centroid of its flops, and a driver of its own at
# each SRAM clock pin, which the builder would otherwise put on a separate
# and earlier tree. A leaf of at most the direct count drives its flops
# itself, because the tree builder puts two buffer stages (about 0.5 ns at
# ss) below any net it is given, even one of four sinks (study C04); the
# builder takes the nets of larger leaves. Returns leaf records
# {pin net direct}.
proc clock_trunks::leaf {name net sinks} {
    variable leaf_master
    variable trunk_master
    set flops {}
    set leaves {}
    set macro 0
    foreach sink $sinks {
        if {[is_memory $sink]} {
            lassign $sink iterm x y
            set driven [buffer $leaf_master ${name}_sram_[incr macro] $x $y $net]
            move_sinks [list $sink] $driven
            lappend leaves [list [input_of $driven] $driven 1]
        } else {
            lappend flops $sink
        }
    }
    if {[llength $flops]} {
        set direct [expr {[llength $flops] <= $::env(CAL_LEAF_DIRECT)}]
        set driven [buffer [expr {$direct ? $trunk_master : $leaf_master}] ${name} {*}[centroid $flops] $net]
        move_sinks $flops $driven
        lappend leaves [list [input_of $driven] $driven $direct]
    }
    return $leaves
}

# The planned level below a gate copy, an ungated tap or the test clock
# mux: leaf drivers at the centroids of groups of at most the leaf count,
# and for each SRAM clock pin a buffer at the node (x, y) that drives a
# route to a driver at the pin. The tree builder works below the flop
# leaves only.
proc clock_trunks::levels {name net sinks x y {trunk {}}} {
    variable trunk_master
    set leaves {}
    set flops {}
    set macro 0
    foreach sink $sinks {
        if {![[[[lindex $sink 0] getInst] getMaster] isBlock]} {
            lappend flops $sink
            continue
        }
        lassign $sink iterm px py
        set start [buffer $trunk_master ${name}_sram_[incr macro] [expr {$x + 5}] $y $net]
        if {[llength $trunk]} {
            lassign $trunk tree direction
            set reach [lay_private $tree ${name}_sram_${macro}_route [list $x $y $direction] [list $px $py] $start 0]
        } else {
            set reach [lay_route ${name}_sram_${macro}_route [list $x $y horizontal] [list $px $py] $start 0]
        }
        lappend leaves {*}[leaf ${name}_sram_${macro}_leaf $reach [list $sink]]
    }
    if {![llength $flops]} { return $leaves }

    # Leaf groups are cut by count and then by span. More groups than the
    # fanout get a middle level of buffers, each at the centroid of the
    # groups it drives.
    set groups [spread [bisect $flops [expr {int(ceil([llength $flops] / double($::env(CAL_LEAF_SINKS))))}]]]
    set middles [expr {int(ceil([llength $groups] / double($::env(CAL_LEVEL_FANOUT))))}]
    set points {}
    foreach group $groups { lappend points [list $group {*}[centroid $group]] }
    set index 0
    foreach middle [bisect $points $middles] {
        set feed $net
        if {$middles > 1} { set feed [buffer $trunk_master ${name}_[incr index] {*}[centroid $middle] $net] }
        set part 0
        foreach point $middle {
            lappend leaves {*}[leaf ${name}_${index}_[incr part]_leaf $feed [lindex $point 0]]
        }
    }
    return $leaves
}

# Latest rising arrival of a clock at a pin, in ns
proc clock_trunks::arrival {pin_name} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} { error "clock_trunks: no arrival at $pin_name" }
    return [expr {[$path arrival] * 1e9}]
}

proc clock_trunks::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_trunks::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_trunks::input_of {net} {
    return [[[driver_of $net] getInst] findITerm A]
}

proc clock_trunks::iterm_of {name} {
    variable block
    set cut [string last / $name]
    return [[$block findInst [string range $name 0 $cut-1]] findITerm [string range $name $cut+1 end]]
}

# Padding buffers in front of a tap's pin, added or taken away at the pin
# end of the chain until it has the count asked for. Taps name their pin
# and pads, because the tree builder and legalization between the two hooks
# leave earlier handles stale. After the tree builder, pads go in through
# the resizer, because cells made directly in the database then got no delay
# from the timer; before it, the resizer's pads leave the parasitics
# inconsistent (EST-0104). remove_buffers is not used, because with a name
# that matches nothing it takes out every buffer.
proc clock_trunks::set_pads {tap count} {
    variable block
    variable serial
    variable built
    variable pad_master
    variable balance_pad
    # The leaf balance after the tree builder pads with its own cell
    set master [expr {$built ? $balance_pad : $pad_master}]
    set pads [dict get $tap pads]
    set pin [iterm_of [dict get $tap pin]]
    while {[llength $pads] > $count} {
        set inst [$block findInst [lindex $pads end]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        $pin disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $pin connect $input
        set pads [lrange $pads 0 end-1]
        set removed 1
    }
    # Pads removed through the database leave their nets' parasitics invalid,
    # and the next insert_buffer then stops (EST-0104) until they are estimated.
    if {$built && [info exists removed]} { estimate_parasitics -placement }
    while {[llength $pads] < $count} {
        set name clock_[dict get $tap name]_pad_[incr serial]
        set x [expr {[dict get $tap x] + 2.0 * ([llength $pads] + 1)}]
        if {$built} {
            set pad [insert_buffer -buffer_cell [$master getName] -load_pins [get_pins [dict get $tap pin]] \
                -location [list $x [dict get $tap y]] -buffer_name $name -net_name net_$name]
            lappend pads [get_full_name $pad]
        } else {
            set net [$pin getNet]
            $pin disconnect
            $pin connect [buffer $master $name $x [dict get $tap y] $net]
            lappend pads $name
        }
    }
    dict set tap pads $pads
    return $tap
}

# The time of a tap: the latest arrival at its pins, or their mean
proc clock_trunks::latest {tap} {
    set times [lmap pin [dict get $tap measure] {arrival $pin}]
    if {[dict exists $tap reduce] && [dict get $tap reduce] eq "mean"} {
        set time [expr {[tcl::mathfunc::sum {*}$times 0.0] / [llength $times]}]
    } else {
        set time [tcl::mathfunc::max {*}$times]
    }
    return $time
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args { set total [expr {$total + $value}] }
    return $total
}

# The pad count tried whose time lies nearest the target, preferring one
# inside the tap's window where it has one
proc clock_trunks::best_count {tap} {
    set target [dict get $tap target]
    lassign [expr {[dict exists $tap window] ? [dict get $tap window] : [list -1e9 1e9]}] low high
    set best ""
    dict for {count time} [dict get $tap tried] {
        set inside [expr {$time >= $low && $time <= $high}]
        set score [list [expr {!$inside}] [expr {abs($time - $target)}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
            set best $count
            set best_score $score
        }
    }
    return $best
}

# Taps padded until each reaches its target at the slow corner. A pad's
# delay depends on the slew it receives, so after the first guess each tap
# scales its count by the delay it has seen, and it settles on the best
# count once it would go back to one already tried. Returns the taps after
# at most eight passes.
# After the tree builder the last pad of a leaf drives the leaf buffer's
# input, a clkbuf_16 some 20 to 30 um away on run F08's placement. With
# clkbuf_1 pads about 390 of the 1,606 leaf pads read 0.17 to 0.27 ns at
# that input on the tree stage's placement estimate at ss (study S03), and
# 0.21 to 0.32 ns on the routed layout of run F09 (record F09), against the
# SDC's clock-path limit of 0.22 ns. Each pass gives the last pad of a leaf
# the driver cell where the pin it drives is over CAL_BALANCE_PAD_SLEW, and
# the balance cell back to every other pad of the chain; the pass then
# times the leaves with the cells that they keep. Returns the swaps.
proc clock_trunks::drive_leaves {taps} {
    variable block
    variable balance_pad
    variable pad_driver
    set swaps 0
    foreach tap $taps {
        set pads [dict get $tap pads]
        if {![llength $pads]} continue
        foreach pad [lrange $pads 0 end-1] {
            if {[[[$block findInst $pad] getMaster] getName] eq [$pad_driver getName]} {
                replace_cell $pad [$balance_pad getName]
                incr swaps
            }
        }
        set last [lindex $pads end]
        if {[[[$block findInst $last] getMaster] getName] eq [$pad_driver getName]} continue
        set slew 0.0
        foreach name [list [dict get $tap pin] $last/X] {
            foreach property {slew_max_rise slew_max_fall} {
                set slew [expr {max($slew, [get_property [get_pins $name] $property])}]
            }
        }
        if {$slew > $::env(CAL_BALANCE_PAD_SLEW)} {
            replace_cell $last [$pad_driver getName]
            incr swaps
        }
    }
    return $swaps
}

proc clock_trunks::pad_taps {taps {each 0}} {
    variable built
    set pad_delay 0.20
    for {set pass 0} {$pass < 8} {incr pass} {
        estimate_parasitics -placement
        if {$built && $::env(CAL_BALANCE_PAD_SLEW) > 0} {
            set swaps [drive_leaves $taps]
            puts "clock_trunks: padding pass $pass, $swaps pads swapped between the balance and driver cells"
            if {$swaps} { estimate_parasitics -placement }
        }
        # Incremental arrivals miss the slew of a new pad's input, so every
        # pass times the whole design again before the pads are changed.
        sta::delays_invalid
        sta::arrivals_invalid
        set lates [lmap tap $taps {latest $tap}]
        set changed 0
        set padded {}
        foreach tap $taps late $lates {
            if {[dict exists $tap follow]} { dict set tap target [arrival [dict get $tap follow]] }
            set pads [llength [dict get $tap pads]]
            dict set tap tried $pads $late
            set delay $pad_delay
            set counts [lsort -integer [dict keys [dict get $tap tried]]]
            if {[llength $counts] > 1} {
                set low [lindex $counts 0]
                set high [lindex $counts end]
                set delay [expr {max(0.05, ([dict get $tap tried $high] - [dict get $tap tried $low]) / ($high - $low))}]
            }
            set wanted [expr {max(0, $pads + round(([dict get $tap target] - $late) / $delay))}]
            if {[dict exists $tap tried $wanted]} {
                set wanted [best_count $tap]
            }
            # A tap inside its window, or within a little over half a pad of
            # its target, stays, because the other taps' pads move it by a
            # few picoseconds each pass.
            if {[dict exists $tap window]} {
                lassign [dict get $tap window] low high
                if {$late >= $low && $late <= $high} { set wanted $pads }
            } elseif {abs($late - [dict get $tap target]) <= 0.6 * $delay} {
                set wanted $pads
            }
            # Taps that still move after six passes take their best count
            # tried, and the last pass only times them.
            if {$pass == 6} { set wanted [best_count $tap] }
            if {$pass == 7} { set wanted $pads }
            if {$wanted != $pads} {
                if {$pass >= 3} {
                    puts [format "clock_trunks: %s %d to %d pads at %.3f ns for %.3f ns" \
                        [dict get $tap name] $pads $wanted $late [dict get $tap target]]
                }
                # After the tree builder the timer is asked about each tap right
                # after its edit. With many edits between two searches it gave
                # some new pads no delay.
                set tap [set_pads $tap $wanted]
                if {$each} { arrival [lindex [dict get $tap measure] 0] }
                incr changed
            }
            dict set tap late $late
            lappend padded $tap
        }
        set taps $padded
        puts "clock_trunks: padding pass $pass, $changed taps changed"
        if {!$changed} { return $taps }
    }
    return $taps
}

# Clock pins below a net, through the tree builder's buffers
proc clock_trunks::sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[sinks_below [$output getNet]]
        } else {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

# After the tree builder: every leaf is padded until the mean latency of its
# sinks reaches the latest leaf of its tree. The builder's part below each
# leaf is taken once, as the sinks' mean less the arrival at the leaf
# driver, and the padding then times the driver's input alone. Called from
# post_cts.tcl.
proc clock_trunks::balance {} {
    variable taps
    variable built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::delays_invalid
    sta::arrivals_invalid
    set leaves {}
    set others {}
    set latest [dict create]
    foreach tap $taps {
        if {![string match leaf_* [dict get $tap name]]} {
            lappend others $tap
            continue
        }
        set input [latest $tap]
        set sinks [dict create measure [sinks_below [[[[iterm_of [dict get $tap pin]] getInst] findITerm X] getNet]] \
            reduce mean]
        set time [latest $sinks]
        dict set tap below [expr {$time - $input}]
        dict set tap tried {}
        lappend leaves $tap
        set tree [dict get $tap tree]
        if {![dict exists $latest $tree] || $time > [dict get $latest $tree]} { dict set latest $tree $time }
    }
    # The latest leaves before padding, for the report
    set times [lmap tap $leaves {
        set input [latest $tap]
        list [expr {$input + [dict get $tap below]}] [dict get $tap name] [dict get $tap pin] $input [dict get $tap below]
    }]
    foreach entry [lrange [lsort -real -decreasing -index 0 $times] 0 7] {
        lassign $entry time name pin input below
        puts [format "clock_trunks: latest leaf %-8s %-44s input %.3f ns, below %.3f ns" $name $pin $input $below]
    }
    set leaves [lmap tap $leaves {
        dict set tap target [expr {[dict get $latest [dict get $tap tree]] - [dict get $tap below] - $::env(CAL_BALANCE_SLACK)}]
    }]
    set taps [concat $others [pad_taps $leaves 1]]
    dict for {tree time} $latest { puts [format "clock_trunks: %s leaves balanced to %.3f ns" $tree $time] }
}

# Clock nets below the trunk pieces, found by a walk from the root ports
# through buffers, gates and the test clock mux
proc clock_trunks::tree_nets {ports} {
    variable block
    variable segments
    set trunk [dict create]
    dict for {tree pieces} $segments {
        foreach piece $pieces { dict set trunk [[lindex $piece 4] getName] 1 }
    }
    set found {}
    set seen [dict create]
    set pending [lmap port $ports {[$block findBTerm $port] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {![dict exists $trunk [$net getName]] && [driver_of $net] ne "NULL"} { lappend found $net }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sky130_fd_sc_hd__clkbuf_* $master]} {
                set output X
            } elseif {[string match sky130_fd_sc_hd__clkinv_* $master]} {
                set output Y
            } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            } elseif {[string match sky130_fd_sc_hd__mux2* $master]} {
                set output X
            }
            if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

# Nets below the trunk whose slew at a load pin exceeds the target at the
# slow corner are split: a weak driver (a gate or the mux) gets a buffer
# beside it, a net of one far load a buffer half way, and any other net a
# buffer for each half of its loads, on the way to the half's centroid but
# at most a quarter of the trunk spacing from the driver, so that the
# driver's own wire stays short and the next pass can split again. A split
# leaf hands its place in the leaf list to the new buffers. A net of one
# load is held to the target, and a net of several loads to the spread
# target, because the router takes such a net through the logic band and
# its route can run far from the straight lines of the estimate. Returns
# the leaves.
proc clock_trunks::split_slow_nets {leaves ports target spread_target passes} {
    variable trunk_master
    variable serial
    variable dbu
    variable spacing
    set step [expr {$spacing / 4.0}]
    set_propagated_clock [all_clocks]
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        sta::delays_invalid
        sta::arrivals_invalid
        sta::worst_slack_cmd max
        set slow {}
        set worst 0.0
        foreach net [tree_nets $ports] {
            set slew 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set pin [sta::find_pin [pin_name $iterm]]
                if {$pin eq "NULL" || $pin eq ""} continue
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            set worst [expr {max($worst, $slew)}]
            set limit [expr {[llength [sinks_of $net]] > 1 ? $spread_target : $target}]
            if {$slew > $limit} { lappend slow [list $net $slew] }
        }
        puts [format "clock_trunks: split pass %d, %d nets over %.3f or %.3f ns, worst %.3f ns" $pass [llength $slow] \
            $target $spread_target $worst]
        if {![llength $slow]} break
        set split 0
        foreach entry $slow {
            lassign $entry net slew
            set driver [driver_of $net]
            set sinks [sinks_of $net]
            set position [lsearch -index 2 $leaves $net]
            set master [[[$driver getInst] getMaster] getName]
            set box [[$driver getInst] getBBox]
            set dx [expr {[$box xMin] / double($dbu)}]
            set dy [expr {[$box yMin] / double($dbu)}]
            set far [farthest $sinks $dx $dy]
            if {![string match sky130_fd_sc_hd__clk*_* $master]} {
                if {[llength $sinks] == 1 && $far < 20} {
                    puts [format "clock_trunks: %s stays at %.3f ns, its one load stands beside its driver" [$net getName] $slew]
                    continue
                }
                set parts [list [list $sinks [expr {$dx + 5}] $dy]]
            } elseif {$far < $step / 2} {
                puts [format "clock_trunks: %s stays at %.3f ns, its loads stand within %.0f um" [$net getName] $slew $far]
                continue
            } elseif {[llength $sinks] == 1} {
                lassign [lindex $sinks 0] iterm sx sy
                set parts [list [list $sinks [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]]]
            } else {
                set parts {}
                foreach half [bisect $sinks 2] {
                    lassign [centroid $half] hx hy
                    set distance [expr {abs($hx - $dx) + abs($hy - $dy)}]
                    set share [expr {$distance > $step ? $step / $distance : 1.0}]
                    lappend parts [list $half [expr {$dx + ($hx - $dx) * $share}] [expr {$dy + ($hy - $dy) * $share}]]
                }
            }
            set added {}
            foreach part $parts {
                lassign $part group x y
                set driven [buffer $trunk_master clock_split_[incr serial] $x $y $net]
                move_sinks $group $driven
                lappend added [list [lindex [lindex $leaves $position] 0] [input_of $driven] $driven 1]
            }
            if {$position >= 0} { set leaves [lreplace $leaves $position $position {*}$added] }
            incr split
        }
        if {!$split} break
    }
    return $leaves
}

# ------------------------------------------------------------------------------
# Floorplan, roots and sinks
# ------------------------------------------------------------------------------

foreach inst [$clock_trunks::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend clock_trunks::macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($clock_trunks::dbu)}}]
}

# The notch lies outside the core, so routes and free points keep out of it
# as they keep out of a macro. On run F08's placement a gate copy on the
# east line reached its spot by a route north into the notch, and
# legalization pulled that route's first repeater 300 um back, so that the
# copy's driver drove 654 um of wire.
lappend clock_trunks::macros [list $core_nx $core_ny [expr {$core_x1 + 1}] [expr {$core_y1 + 1}]]

set block      $clock_trunks::block
set dbu        $clock_trunks::dbu
set trunk_cell $clock_trunks::trunk_master

# The test clock mux drives axil_clk, and the divider feeds its divided input.
set axil_pin [get_full_name [lindex [get_property [get_clocks axil_clk] sources] 0]]
set mux [$block findInst [string range $axil_pin 0 [string last / $axil_pin]-1]]
set divider_q [clock_trunks::driver_of [[$mux findITerm A0] getNet]]
if {$divider_q eq "NULL"} { error "clock_trunks: the test clock mux has no divided input" }
set divider [$divider_q getInst]
set axil_net [[$mux findITerm X] getNet]

# Root ports, their regional gates and their other sinks
set roots [dict create]
set gates [dict create]
set plain [dict create]
foreach port {core_clk ddc_clk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set roots $port [list [$bterm getNet] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set skip [list $mux $divider]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match u_gate_*.u_cell [$inst getName]]} {
            dict lappend gates $port $inst
            lappend skip $inst
        }
    }
    dict set plain $port [clock_trunks::sinks_of [$bterm getNet] $skip]
}
if {[llength [concat {*}[dict values $gates]]] != 5} { error "clock_trunks: 5 regional gates expected on the roots" }

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# core_clk: north through the street to the notch's south edge, where two
# buffers start the east branch into the east leg and the north branch round
# the notch corner and along the notch's west edge. The west branch starts
# at its own buffer on the port beside the root, runs up the street beside
# the stem and west along the middle of the logic band. In run F03 the
# root's own net reached both branches 500 to 600 um away through the street
# mouth, and once routed it took 1.76 ns of slew, so it drives the stem
# alone; behind the root buffer (run F05) the west branch took a stage of
# 0.5 ns before it covered any distance.
set stem_x  [expr {($street_x0 + $street_x1) / 2}]
set band_y  [expr {($band_y0 + $band_y1) / 2}]
set notch_x [expr {$core_nx - $edge_side / 2.0}]
set notch_y [expr {$core_ny - $edge_data / 2.0}]
set root_y  [expr {$core_y0 + 5}]
lassign [dict get $roots core_clk] core_port core_pin_x

set core_root [clock_trunks::buffer $trunk_cell clock_core_root $core_pin_x $root_y $core_port]
set west_net [clock_trunks::buffer $trunk_cell clock_core_west [expr {$core_pin_x - 10}] $root_y $core_port]
set notch_net [clock_trunks::lay_line core_clk clock_core_stem \
    [list [list $core_pin_x $root_y] [list $stem_x $root_y] [list $stem_x $notch_y]] $core_root 0]
set east_net [clock_trunks::buffer $trunk_cell clock_core_east $stem_x $notch_y $notch_net]
clock_trunks::lay_line core_clk clock_core_east \
    [list [list $stem_x $notch_y] [list [expr {$core_x1 - $edge_side / 2.0}] $notch_y]] $east_net
set north_net [clock_trunks::buffer $trunk_cell clock_core_north $stem_x $notch_y $notch_net]
clock_trunks::lay_line core_clk clock_core_north \
    [list [list $stem_x $notch_y] [list $notch_x $notch_y] [list $notch_x [expr {$core_y1 - $edge_data / 2.0}]]] \
    $north_net
clock_trunks::lay_line core_clk clock_core_west \
    [list [list $core_pin_x $root_y] [list $stem_x $root_y] [list $stem_x $band_y] \
          [list [expr {$core_x0 + $edge_side / 2.0}] $band_y]] $west_net

# The south-west branch runs along the south edge channel and up the west
# edge channel to the band's top, past the table write faces' clock pins,
# and the leg branch leaves the band up the channel between the west leg's
# two columns to the north edge channel. Both start from their own buffer,
# so that the band branch keeps its load.
set south_y [expr {$core_y0 + $edge_data / 2.0}]
set channel_x [expr {$core_x0 + 0.75 * $edge_side}]
set south_net [clock_trunks::buffer $trunk_cell clock_core_south [expr {$core_pin_x - 20}] $root_y $core_port]
clock_trunks::lay_line core_clk clock_core_south \
    [list [list [expr {$core_pin_x - 20}] $south_y] [list $channel_x $south_y] [list $channel_x $band_y1]] $south_net
set upper [dict get $row_names upper]
lassign [dict get $placement [lindex $upper 0]] upper_x upper_y upper_orient upper_width
set leg_x [expr {($upper_x + $upper_width + [lindex [dict get $placement [lindex $upper 1]] 0]) / 2.0}]
lassign [clock_trunks::nearest core_clk $leg_x $band_y] tx ty trunk_net
set leg_net [clock_trunks::buffer $trunk_cell clock_core_leg $leg_x $band_y $trunk_net]
clock_trunks::lay_line core_clk clock_core_leg \
    [list [list $leg_x $band_y] [list $leg_x [expr {$core_y1 - $edge_data / 2.0}]]] $leg_net

# The south-east branch runs along the south edge channel below the solver
# store and up the east edge channel, so that the lower east leg is reached
# without the detour over the notch's south edge.
set east_x [expr {$core_x1 - $edge_side / 2.0}]
set southeast_net [clock_trunks::buffer $trunk_cell clock_core_southeast [expr {$core_pin_x + 10}] $root_y $core_port]
clock_trunks::lay_line core_clk clock_core_southeast \
    [list [list [expr {$core_pin_x + 10}] $south_y] [list $east_x $south_y] [list $east_x $notch_y]] $southeast_net

# ddc_clk: north up the first south-row channel to the band, where two
# buffers start the lines west and east along it. The lines run a little
# north of the core_clk band line so that their buffers do not compete for
# the same sites.
lassign [dict get $roots ddc_clk] ddc_port ddc_pin_x
set ddc_band_y [expr {$band_y + 20}]
set ddc_root [clock_trunks::buffer $trunk_cell clock_ddc_root $ddc_pin_x $root_y $ddc_port]
set ddc_junction [clock_trunks::lay_line ddc_clk clock_ddc_stem \
    [list [list $ddc_pin_x $root_y] [list $ddc_pin_x $ddc_band_y]] $ddc_root 0]
set ddc_west_net [clock_trunks::buffer $trunk_cell clock_ddc_west $ddc_pin_x $ddc_band_y $ddc_junction]
clock_trunks::lay_line ddc_clk clock_ddc_west \
    [list [list $ddc_pin_x $ddc_band_y] [list [expr {$core_x0 + $edge_side / 2.0}] $ddc_band_y]] $ddc_west_net
set ddc_east_net [clock_trunks::buffer $trunk_cell clock_ddc_east $ddc_pin_x $ddc_band_y $ddc_junction]
clock_trunks::lay_line ddc_clk clock_ddc_east \
    [list [list $ddc_pin_x $ddc_band_y] [list [expr {$street_x0 - 20}] $ddc_band_y]] $ddc_east_net

# The south line runs from its own buffer on the port east along the south
# edge channel, a little north of the core_clk south line, to the
# easternmost ungated ddc_clk sink. In run F07 the NCO's registers stood
# near the street's south end, and their tap hung on the band line's east
# end by a 710 um route, so its leaves were the latest of the tree (3.12 ns
# at placement, 3.83 ns routed) and every other ddc_clk leaf was padded to
# them.
set ddc_south_y [expr {$south_y + 12}]
set ddc_south_x [tcl::mathfunc::max {*}[lmap sink [dict get $plain ddc_clk] {lindex $sink 1}]]
if {$ddc_south_x > $ddc_pin_x + $clock_trunks::spacing / 2.0} {
    set ddc_south_net [clock_trunks::buffer $trunk_cell clock_ddc_south [expr {$ddc_pin_x + 10}] $root_y $ddc_port]
    clock_trunks::lay_line ddc_clk clock_ddc_south \
        [list [list [expr {$ddc_pin_x + 10}] $ddc_south_y] [list $ddc_south_x $ddc_south_y]] $ddc_south_net
}

set taps {}
set tap_nets {}
set leaves {}
set report_lines {}

foreach gate [concat {*}[dict values $gates]] { [$gate findITerm CLK] disconnect }

# ------------------------------------------------------------------------------
# Ungated sinks
# ------------------------------------------------------------------------------

# Each group of nearby ungated sinks gets a tap on the trunk, a route to a
# buffer at its centroid and planned levels below that. This comes before
# the gates, and the gates leave the root nets first, because the copies
# are placed by the trunk's arrival times, which the root nets' load of
# every sink in the die would distort.
dict for {port sinks} $plain {
    set tree [string map {_clk ""} $port]
    set count 0
    foreach group [clock_trunks::link $sinks $::env(CAL_TAP_LINK) $::env(CAL_TAP_SINKS)] {
        set name ${tree}_[incr count]
        lassign [clock_trunks::centroid $group] cx cy
        set reach [clock_trunks::add_tap $name $port $cx $cy]
        set macros [lmap sink $group {expr {[[[[lindex $sink 0] getInst] getMaster] isBlock] ? 1 : 0}}]
        if {[clock_trunks::compact $group] && 1 ni $macros} {
            # The route's last buffer is the leaf driver.
            clock_trunks::move_sinks $group $reach
            set direct [expr {[llength $group] <= $::env(CAL_LEAF_DIRECT) && [clock_trunks::extent $group] <= $::env(CAL_LEAF_SPAN)}]
            lappend leaves [list $port [clock_trunks::input_of $reach] $reach $direct]
        } else {
            foreach leaf [clock_trunks::levels clock_$name $reach $group $cx $cy] { lappend leaves [list $port {*}$leaf] }
        }
        lappend report_lines [format "tap    %-26s %5d sinks at %7.1f %7.1f, farthest %6.1f um" \
            clock_${name}_tap [llength $group] $cx $cy [clock_trunks::farthest $group $cx $cy]]
    }
}

# ------------------------------------------------------------------------------
# Regional gates, copies and planned levels
# ------------------------------------------------------------------------------

dict for {port members} $gates {
    foreach gate $members {
        set region [lindex [split [$gate getName] ._] 2]
        set clock_net [[$gate findITerm GCLK] getNet]
        set memories {}
        set flops {}
        foreach sink [clock_trunks::sinks_of $clock_net] {
            if {[clock_trunks::is_memory $sink]} { lappend memories $sink } else { lappend flops $sink }
        }
        # Groups of the copy count, halved while a sink lies beyond the reach
        # of the group's spot
        set count [expr {max(1, int(ceil([llength $flops] / double([dict get $::env(CAL_GATE_COPY_FLOPS) $region]))))}]
        set open [clock_trunks::bisect $flops $count 0.05]
        set groups {}
        set spots {}
        while {[llength $open]} {
            set group [lindex $open 0]
            set open [lrange $open 1 end]
            set spot [clock_trunks::spot $group $::env(CAL_GATE_REACH)]
            # A group whose spot falls inside a macro has sinks on both sides
            # of it, and its levels would cross the macro: on run F09's
            # layout the solver's fifth copy stood south of the solver store
            # and drove a leaf north of it round the store (record E09).
            set across [expr {$::env(CAL_COPY_SPLIT_AT_MACROS) && [clock_trunks::in_macro {*}$spot]}]
            if {[llength $group] > 1 && ($across || [clock_trunks::farthest $group {*}$spot] > $::env(CAL_GATE_REACH))} {
                set open [concat [clock_trunks::bisect $group 2 0.05] $open]
            } else {
                lappend groups $group
                lappend spots $spot
            }
        }

        # Groups that fit one copy together are merged, because the cuts
        # leave small groups at a region's edges. On run F08's placement the
        # 32 read registers beside xfer3's north face took three copies, of
        # 2, 9 and 20 flops, and the trunk pieces near them were full.
        set merged 1
        while {$merged} {
            set merged 0
            for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
                for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
                    set union [concat [lindex $groups $i] [lindex $groups $j]]
                    if {[llength $union] > [dict get $::env(CAL_GATE_COPY_FLOPS) $region]} continue
                    set spot [clock_trunks::spot $union $::env(CAL_GATE_REACH)]
                    if {[clock_trunks::farthest $union {*}$spot] > $::env(CAL_GATE_REACH)} continue
                    if {$::env(CAL_COPY_SPLIT_AT_MACROS) && [clock_trunks::in_macro {*}$spot]} continue
                    set groups [lreplace [lreplace $groups $j $j] $i $i $union]
                    set spots [lreplace [lreplace $spots $j $j] $i $i $spot]
                    set merged 1
                }
            }
        }

        # A memory clock pin near a copy's spot joins that copy. One farther
        # away gets a copy of its own at the trunk point nearest to it among
        # those that the clock reaches by the gate's target time, because a
        # long route behind a gate sets the latest leaf of the whole tree
        # (study C03).
        set target [dict get $::env(CAL_GATE_ARRIVAL) $region]
        set latest [expr {[lindex $::env(CAL_GATE_WINDOW) 1] - $::env(CAL_COPY_MARGIN)}]
        set places {}
        foreach group $groups spot $spots { lappend places [list $group {*}$spot] }
        foreach memory $memories {
            lassign $memory iterm px py
            set best -1
            set best_distance 1e9
            for {set index 0} {$index < [llength $places]} {incr index} {
                lassign [lindex $places $index] group x y
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {[llength $group] && $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            # A memory nearer the trunk than the spot keeps a copy of its own,
            # because the copy's route would pass it and come back. On run
            # F08's placement xfer3's clk1 joined the copy of the read
            # registers 290 um west of it and came 0.6 ns after them.
            set trunk_distance [lindex [clock_trunks::nearest $port $px $py] 3]
            if {$best >= 0 && $best_distance <= min($::env(CAL_SRAM_REACH), $trunk_distance)} {
                lset places $best 0 [concat [lindex $places $best 0] [list $memory]]
            } else {
                lappend places [list [list $memory] {*}[clock_trunks::early_point $port $px $py $latest]]
            }
        }
        if {![llength [lindex $places 0 0]]} { set places [lrange $places 1 end] }

        # Copies share the enables. Each copy stands on the trunk at the
        # point nearest its spot that the clock reaches by the gate's target,
        # and a buffer beside it drives a route to the spot, where the planned
        # levels start. In run F06 copies stood at their spots and hung on
        # the trunk by their routes, whose wire slowed the east branch to
        # 1.72 ns and broke the clock-path slew limit on the trunk.
        set cells {}
        set index 0
        foreach place $places {
            lassign $place group x y feed direction
            if {$feed eq ""} {
                lassign [clock_trunks::early_point $port $x $y $latest] cx cy feed direction
            } else {
                set cx $x
                set cy $y
            }
            if {$index == 0} {
                set cell $gate
                set net $clock_net
                lassign [clock_trunks::free_point $cx $cy] cx cy
                $cell setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
                clock_trunks::move_sinks $group $net
            } else {
                set cell [clock_trunks::place_cell [$gate getMaster] [$gate getName]_$index $cx $cy]
                foreach pin {GATE SCE} { [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                set net [odb::dbNet_create $block [$clock_net getName]_$index]
                $net setSigType CLOCK
                [$cell findITerm GCLK] connect $net
                clock_trunks::move_sinks $group $net
            }
            lappend cells [list $cell $cx $cy $feed]
            lappend report_lines [format "copy   %-26s %5d sinks at %7.1f %7.1f, farthest %6.1f um, on the trunk at %7.1f %7.1f" \
                [$cell getName] [llength $group] $x $y [clock_trunks::farthest $group $x $y] $cx $cy]

            # A copy of memories alone needs no driver, since each memory's
            # route starts at a buffer beside the copy.
            set flop_count 0
            foreach sink $group {
                if {![clock_trunks::is_memory $sink]} { incr flop_count }
            }
            if {$flop_count} {
                set net [clock_trunks::buffer $trunk_cell clock_${region}_${index}_driver [expr {$cx + 5}] $cy $net]
                set hop [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$hop > $clock_trunks::spacing / 4.0} {
                    set net [clock_trunks::lay_private $port clock_${region}_${index}_spot [list $cx $cy $direction] [list $x $y] $net 1]
                }
                set trunk {}
            } else {
                set x $cx
                set y $cy
                set trunk [list $port $direction]
            }
            foreach leaf [clock_trunks::levels clock_${region}_$index $net $group $x $y $trunk] { lappend leaves [list $port {*}$leaf] }
            incr index
        }

        # Each copy is padded alone, so that all copies of a gate arrive
        # together.
        foreach entry $cells {
            lassign $entry cell x y feed
            set name [string map {u_gate_ "" .u_cell ""} [$cell getName]]
            set pin [$cell findITerm CLK]
            $pin connect $feed
            # The pads keep the copy margin below the window's late end too,
            # because the routed tree of run F07 read the latest copies
            # 0.03 ns later than the placement estimate.
            lappend taps [dict create name $name tree $port x $x y $y pin [clock_trunks::pin_name $pin] pads {} \
                measure [list [$cell getName]/CLK] target [dict get $::env(CAL_GATE_ARRIVAL) $region] \
                window [list [lindex $::env(CAL_GATE_WINDOW) 0] $latest]]
        }
    }
}

# ------------------------------------------------------------------------------
# The divider and the test clock mux
# ------------------------------------------------------------------------------

# The divider takes its clock from the trunk beside the root. The register
# bus sinks get planned levels below the test clock mux, and the mux's
# core_clk input, which clocks them in shift mode, is padded to the time at
# which the divided clock reaches the other input.
set divider_box [$divider getBBox]
set dx [expr {[$divider_box xMin] / double($dbu)}]
set dy [expr {[$divider_box yMin] / double($dbu)}]
lassign [clock_trunks::nearest core_clk $dx $dy] tx ty trunk_net
foreach pin [list [$divider findITerm CLK] [$mux findITerm A1]] {
    $pin disconnect
    $pin connect $trunk_net
}
lappend taps [dict create name axil_mux tree core_clk x $dx y $dy pin [$mux getName]/A1 \
    pads {} measure [list [$mux getName]/A1] target 0 follow [$mux getName]/A0]
# The mux cell is weak, so one buffer beside it drives the levels. Without
# it the mux drove the level buffers at 0.74 ns of slew in run F06.
set axil_sinks [clock_trunks::sinks_of $axil_net]
set axil_drive [clock_trunks::buffer $trunk_cell clock_axil_driver [expr {$dx + 5}] $dy $axil_net]
clock_trunks::move_sinks $axil_sinks $axil_drive
set axil_leaves [clock_trunks::levels clock_axil $axil_drive $axil_sinks $dx $dy]

# Every net below the trunk is brought under the slew target, with a
# margin below the clock-path limit for the routes' detours and the
# antenna diodes.
set leaves [concat $leaves [lmap leaf $axil_leaves {list core_clk {*}$leaf}]]
set leaves [clock_trunks::split_slow_nets $leaves {core_clk ddc_clk} $::env(CAL_CLOCK_SLEW_TARGET) \
    $::env(CAL_CLOCK_SLEW_SPREAD) 6]

# Synchronizers: both stages hang on the first stage's leaf, so that the
# tree builder's part below one leaf is all the skew between them, and the
# net from the first stage's Q to the second stage stays kept from repair
# (flow/scripts/sync_nets.tcl, marked after placement), so that no hold
# buffer goes between the stages and the first stage keeps its whole period
# to resolve. In run F04 hold repair put a delay cell between
# the stages of a synchronizer whose flops sat on two leaves.
set leaf_nets [lmap leaf $leaves {lindex $leaf 2}]
set paired 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match *sync_stage1* [$inst getName]]} continue
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set q_net [[$inst findITerm Q] getNet]
    set seconds {}
    foreach iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend seconds [$iterm getInst] }
    }
    if {[llength $seconds] != 1} { error "clock_trunks: [$inst getName] drives [llength $seconds] D pins, one expected" }
    set second [lindex $seconds 0]
    set first_clock [[$inst findITerm CLK] getNet]
    set second_pin [$second findITerm CLK]
    if {[$second_pin getNet] ne $first_clock} {
        if {$first_clock ni $leaf_nets || [$second_pin getNet] ni $leaf_nets} {
            error "clock_trunks: [$inst getName] and [$second getName] are clocked from [$first_clock getName] and [[$second_pin getNet] getName], not from two leaves"
        }
        $second_pin disconnect
        $second_pin connect $first_clock
        incr moved
    }
    $q_net setDoNotTouch 1
    incr paired
}
puts "clock_trunks: $paired synchronizers on one leaf each ($moved second stages moved), first stage nets kept from repair"
lappend report_lines [format "synchronizers %d, second stages moved to the first stage's leaf %d" $paired $moved]

# Every leaf is padded to its tree's time, a leaf that drives its sinks
# itself by the tree builder's part less.
set count 0
foreach leaf $leaves {
    lassign $leaf port pin net direct
    set box [[$pin getInst] getBBox]
    set target [dict get $::env(CAL_LEAF_ARRIVAL) $port]
    if {$direct} {
        set target [expr {$target + $::env(CAL_SRAM_LEAD)}]
    } else {
        lappend tap_nets [$net getName]
    }
    lappend taps [dict create name leaf_[incr count] tree $port x [expr {[$box xMin] / double($dbu)}] \
        y [expr {[$box yMin] / double($dbu)}] pin [clock_trunks::pin_name $pin] pads {} \
        measure [list [clock_trunks::pin_name $pin]] target $target]
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Each tap is padded until its measured pin reaches the tap's target, with
# the trunk and routes placed but not yet legal.
# Gates and taps settle first, so that a leaf does not pad against an
# arrival that its own gate is still changing.
set_propagated_clock [all_clocks]
set upper_taps [lsearch -all -inline -not -glob -index 1 $taps leaf_*]
set leaf_taps [lsearch -all -inline -glob -index 1 $taps leaf_*]
set clock_trunks::taps [clock_trunks::pad_taps [concat [clock_trunks::pad_taps $upper_taps] $leaf_taps]]

# ------------------------------------------------------------------------------
# Legalization and report
# ------------------------------------------------------------------------------

# conb_1 abutting some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Legalization moves copies and pads that stood together, and in study C05
# it left some copies up to 0.04 ns past the window's late end, so the
# gates and the mux are padded once more and legalized again.
set upper_names [lmap tap $upper_taps {dict get $tap name}]
set again {}
set rest {}
foreach tap $clock_trunks::taps {
    if {[dict get $tap name] in $upper_names} {
        dict set tap tried {}
        lappend again $tap
    } else {
        lappend rest $tap
    }
}
set clock_trunks::taps [concat [clock_trunks::pad_taps $again] $rest]

# Pad trim

# A clkbuf_4 pad adds about 0.21 ns at ss, as much as the window is wide, so
# a copy can settle most of a pad from its target. In run F12 a table write
# copy settled at 1.370 ns against 1.46 ns, and the routed tree put it
# 0.106 ns earlier, under 1.2 ns at its early arrival. The window's late
# end keeps a margin for the routed wires and its early end none, so a copy
# earlier than its target by more than the trim step has one pad changed to
# the trim cell that brings it nearest the target inside its window, with
# the pad's output slew at most the clock slew target. The routed lanes
# copies came up to 0.066 ns later than their estimate, and the south-west
# trunk's core_clk copies up to 0.18 ns earlier, so only the trees listed
# trim a copy that is late of its target, with the faster cells.

# The resizer drops the parasitics of the nets on a swapped cell, so every
# trial swap is timed on parasitics estimated again.
proc clock_trunks::swap_time {pad cell pin} {
    replace_cell $pad $cell
    estimate_parasitics -placement
    sta::delays_invalid
    return [arrival $pin]
}

set trim_step $::env(CAL_PAD_TRIM_STEP)
set trimmed {}
sta::delays_invalid
foreach tap $clock_trunks::taps {
    if {![dict exists $tap window] || ![llength [dict get $tap pads]] || ![llength $::env(CAL_PAD_TRIM_CELLS)]} {
        lappend trimmed $tap
        continue
    }
    lassign [dict get $tap window] low high
    set target [dict get $tap target]
    set pin [lindex [dict get $tap measure] 0]
    set late [clock_trunks::arrival $pin]
    set cells $::env(CAL_PAD_TRIM_CELLS)
    if {$target - $late <= $trim_step} {
        if {$late - $target <= $trim_step || [dict get $tap tree] ni $::env(CAL_PAD_LATE_TRIM_TREES)} {
            lappend trimmed $tap
            continue
        }
        set cells $::env(CAL_PAD_LATE_TRIM_CELLS)
    }
    set best [list [expr {abs($late - $target)}] {} {} $late]
    foreach pad [dict get $tap pads] {
        set kept [[$clock_trunks::block findInst $pad] getMaster]
        foreach cell $cells {
            set time [clock_trunks::swap_time $pad $cell $pin]
            set slew 0.0
            foreach property {slew_max_rise slew_max_fall} {
                set slew [expr {max($slew, [get_property [get_pins $pad/X] $property])}]
            }
            if {$time >= $low && $time <= $high && $slew <= $::env(CAL_CLOCK_SLEW_TARGET) &&
                abs($time - $target) < [lindex $best 0]} {
                set best [list [expr {abs($time - $target)}] $pad $cell $time]
            }
            replace_cell $pad [$kept getName]
        }
    }
    estimate_parasitics -placement
    sta::delays_invalid
    lassign $best miss pad cell time
    if {$pad ne ""} {
        clock_trunks::swap_time $pad $cell $pin
        puts [format "clock_trunks: %s trimmed from %.3f to %.3f ns with %s" [dict get $tap name] $late $time $cell]
    }
    lappend trimmed $tap
}
set clock_trunks::taps $trimmed
detailed_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/clock_trunks.txt w]
puts $report "Trunk buffers, slow corner"
foreach tree {core_clk ddc_clk} {
    set seen {}
    foreach segment [dict get $clock_trunks::segments $tree] {
        set net [lindex $segment 4]
        set inst [[clock_trunks::driver_of $net] getInst]
        if {[$inst getName] in $seen} continue
        lappend seen [$inst getName]
        set box [$inst getBBox]
        puts $report [format "  %-8s %-24s %8.1f %8.1f %7.3f ns  %s" $tree [$inst getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [clock_trunks::arrival [clock_trunks::pin_name [clock_trunks::driver_of $net]]] [$net getName]]
    }
}
puts $report "Taps, slow corner, before the trees below them"
puts $report [format "  %-12s %-8s %8s %8s %5s %8s %8s  %s" tap tree x_um y_um pads target_ns late_ns pin]
foreach tap $clock_trunks::taps {
    puts $report [format "  %-12s %-8s %8.1f %8.1f %5d %8.3f %8.3f  %s" [dict get $tap name] [dict get $tap tree] \
        [dict get $tap x] [dict get $tap y] [llength [dict get $tap pads]] [dict get $tap target] \
        [clock_trunks::latest $tap] [lindex [dict get $tap measure] 0]]
}
puts $report "Gate copies, levels and ungated taps"
foreach line $report_lines { puts $report "  $line" }
puts $report "Nets for the tree builder: [llength $tap_nets]"
close $report
unset_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Tree builder
# ------------------------------------------------------------------------------

# The builder works below the taps only. Without the list it would buffer
# the trunk again, and a net behind a gate that is left out gets no tree.
set ::env(CTS_ARGS) [list -clk_nets [join $tap_nets] -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -buf_list $::env(CTS_BUF_LIST)]

# The stage clones clock inverters next to their loads before the tree
# builder runs, which pulls the trunk's inverter pairs apart and put 4.4 ns
# on the latest leaf in study C05. Every inverter here is one half of a pair
# that drives a trunk or route piece, so the stage's call is skipped.
if {[info commands ::cal_stock_repair_clock_inverters] eq ""} {
    rename ::repair_clock_inverters ::cal_stock_repair_clock_inverters
    proc ::repair_clock_inverters {args} {
        puts "clock_trunks: repair_clock_inverters skipped, the trunk's inverters are paired"
    }
}

# With every leaf driving its sinks itself, the builder has no net to take,
# and given an empty list it would build every clock tree again from the
# root. The stage's call is then skipped.
if {![llength $tap_nets] && [info commands ::cal_stock_clock_tree_synthesis] eq ""} {
    rename ::clock_tree_synthesis ::cal_stock_clock_tree_synthesis
    proc ::clock_tree_synthesis {args} {
        puts "clock_trunks: no net for the tree builder, clock_tree_synthesis skipped"
    }
}
puts "clock_trunks: [llength $clock_trunks::taps] taps, [llength $tap_nets] nets for the tree builder"
