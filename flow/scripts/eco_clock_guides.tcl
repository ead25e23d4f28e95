# ==============================================================================
# eco_clock_guides.tcl    direct guides for the ECO stage's detoured clock nets
# ==============================================================================

# Sourced by flow/scripts/eco_timing.tcl after the global route of the nets
# without wires. On run E09's main pass the driver of a leaf balance pad net
# went from clkbuf_1 to clkbuf_2 and moved 18.9 um east, and the global
# route gave the net, whose pins stand 27 um apart in one row just above the
# solver store's north face, guides 90 um north and back (145 um across
# against 27); the detailed router followed them with 228 um of wire, and
# the clkbuf_1 before it drove that at 0.989 ns of slew at ss, which made
# the leaf's sinks the latest of the tree (record E09). A clock net among
# the given nets whose guides span more than CAL_ECO_CLOCK_GUIDE_DETOUR um
# beyond its pins' box (half perimeter) loses its guides and gets one box,
# its pins' box grown by one global route cell, on every routing layer up
# to MAX_ROUTING_LAYER, so that the detailed router looks for the tracks on
# the direct way. The net's wires were already taken off.

proc eco_clock_guide_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    return [list $xs $ys]
}

proc eco_direct_clock_guides {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set gcell 6900
    # Routing layers from the first (the cells' pin layer) up to the top
    # signal layer, each guide's via layer the one above it
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend layers $layer
        if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
    }
    set changed 0
    foreach net $nets {
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [eco_clock_guide_box $net] xs ys
        if {[llength $xs] < 2} continue
        set xl [tcl::mathfunc::min {*}$xs]
        set xh [tcl::mathfunc::max {*}$xs]
        set yl [tcl::mathfunc::min {*}$ys]
        set yh [tcl::mathfunc::max {*}$ys]
        set pins [expr {($xh - $xl + $yh - $yl) / 1000.0}]
        set gxs {}
        set gys {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend gxs [$box xMin] [$box xMax]
            lappend gys [$box yMin] [$box yMax]
        }
        if {![llength $gxs]} { error "eco_clock_guides: clock net [$net getName] has no guides" }
        set guides [expr {([tcl::mathfunc::max {*}$gxs] - [tcl::mathfunc::min {*}$gxs] + \
            [tcl::mathfunc::max {*}$gys] - [tcl::mathfunc::min {*}$gys]) / 1000.0}]
        if {$guides - $pins <= $::env(CAL_ECO_CLOCK_GUIDE_DETOUR)} continue
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        set box [odb::new_Rect [expr {max($xl - $gcell, [$die xMin])}] [expr {max($yl - $gcell, [$die yMin])}] \
            [expr {min($xh + $gcell, [$die xMax])}] [expr {min($yh + $gcell, [$die yMax])}]]
        set count [llength $layers]
        for {set index 0} {$index < $count} {incr index} {
            set layer [lindex $layers $index]
            set above [lindex $layers [expr {min($index + 1, $count - 1)}]]
            set guide [odb::dbGuide_create $net $layer $above $box 0]
            if {$index == 0} { $guide setIsConnectedToTerm 1 }
        }
        incr changed
        eco_note [format "direct guides for clock net %-36s pins %7.1f um, guides were %7.1f um across" \
            [$net getName] $pins $guides]
    }
    eco_note "clock nets given direct guides: $changed"
    return $changed
}
