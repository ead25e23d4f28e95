# ==============================================================================
# eco_timing.tcl    timing repair on the routed database
# ==============================================================================

# This stage stands in the place of the flow's density fill, which only
# copies the routed database when fill is off (flow/scripts/eco_stage.sh).
# Each pass writes 6_0_eco_PASS_before_route.odb with the changed nets'
# guides; the route session (flow/scripts/eco_route.tcl) writes 6_1_fill.odb,
# which the next pass or the final report stage reads.

# The stage runs this script three times, each pass followed by a route
# session (flow/scripts/eco_route.tcl) that routes the nets without wires,
# writes 6_1_fill.odb and extracts it at both corners.
#
# The clock pass (CAL_ECO_PASS = clock) reads the route stage's database and
# takes the wires off the clock nets whose global route detoured, so that
# they are routed again along the direct way before any repair is timed. On
# run F08's layout seven clock nets detoured, and the main pass that took
# them off and repaired in the same session still timed them on the
# detoured parasitics (a clock pin 5.74 ns late that their route then
# brought to 3.35 ns), so that two hold buffers that the route stage had put
# in against the late clock broke setup by 0.953 ns once the nets were
# routed again (run E08a).
#
# The main pass (CAL_ECO_PASS = main) reads the clock pass's result with
# both corners loaded and repairs slew, capacitance, setup and detoured
# signal nets.
#
# The hold pass (CAL_ECO_PASS = hold) reads the main pass's result with the
# fast corner alone and the functional mode's SDC (CAL_ECO_HOLD_SDC, which
# flow/scripts/eco_stage.sh sets), as sign-off times them, and repairs hold.
# The flow SDC sets the holds between core_clk and axil_clk false, because
# with both corners in one session the divided clock's source latency mixes
# the corners (run F03), so a repair on it never times the register bus
# crossings: on run F08's layout sign-off read -0.031 ns of hold at ff on a
# register bus to target-table path that the stage's session did not time
# (record F08, record E08).
set eco_pass [expr {[info exists ::env(CAL_ECO_PASS)] ? $::env(CAL_ECO_PASS) : "main"}]
if {$eco_pass ni {clock main hold}} {
    error "eco_timing: CAL_ECO_PASS is $eco_pass, not clock, main or hold"
}
if {$eco_pass eq "hold" && [llength $::env(CORNERS)] != 1} {
    error "eco_timing: the hold pass loads one corner, and CORNERS is $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/load.tcl
# The load reads a placeholder SDC, and the pass reads its own SDC once
# (below): read over the written SDC, the flow SDC deletes a reference-pin
# input delay that OpenSTA still indexes (flow/scripts/eco_stage.sh).
if {$eco_pass eq "clock"} {
    load_design 5_route.odb 6_0_eco_placeholder.sdc
} else {
    load_design 6_1_fill.odb 6_0_eco_placeholder.sdc
}

# Port budgets follow the built trees, as in post_cts.tcl. The main and hold
# passes read their SDC once the parasitics are in (below).
set ::clock_tree_built 1
if {$eco_pass eq "clock"} {
    read_sdc $::env(CAL_FLOW_SDC)
    set_propagated_clock [all_clocks]
}
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco_timing.txt [expr {$eco_pass eq "clock" ? "w" : "a"}]]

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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The main and hold passes read the parasitics that the previous pass's
# route session extracted from 6_1_fill.odb. The clock pass times nothing.
eco_note "pass $eco_pass, corners $::env(CORNERS)"
if {$eco_pass ne "clock"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_after_$corner.spef
    }
}
# The mode SDC takes its port budgets from the registers' mean clock arrival
# when it is read, so the hold pass reads it after the parasitics, with the
# trees marked built. Read before them, the
# inputs counted from the ideal edge and the first attempt read -1.095 ns of
# hold at tap_ready (run E08b).
# The main pass does the same. Read before the parasitics, its SDC chose the
# port budgets' reference pins on estimated trees, and the pass read
# +0.103 ns of setup where sign-off read -0.019 ns at tone_ready (run F12).
if {$eco_pass eq "hold"} {
    read_sdc $::env(CAL_ECO_HOLD_SDC)
    set_propagated_clock [all_clocks]
} elseif {$eco_pass eq "main"} {
    read_sdc $::env(CAL_FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Repair estimates every net that it changes from placement and keeps the
# extracted parasitics of the others. Without a source it times changed nets
# on the kit's wire load table, a few fF at any length, and on run F05's
# layout it then left a buf_6 driving about 940 um of the tone_ready net
# (record E01).
est::set_parasitics_src placement

if {$eco_pass ne "clock"} { eco_slack before $::env(CORNERS) }
if {$eco_pass eq "main"} {
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
        > $::env(REPORTS_DIR)/eco_setup_before.rpt
} elseif {$eco_pass eq "hold"} {
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 \
        > $::env(REPORTS_DIR)/eco_hold_before.rpt
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each instance's master and each net's pins before repair, so that only
# the new and changed parts are placed and routed again
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [eco_pins $net]
}

remove_fillers

# ------------------------------------------------------------------------------
# Detoured nets
# ------------------------------------------------------------------------------

# On run F07's layout the slew and capacitance misses lay on six nets whose
# routes ran three to four times their cells' half perimeter (net7065: 1,267
# um of half perimeter, 4,119 um of wire, 2,359 of it on met1), and repair
# from the placement estimate does not see a detour (record E03). Each net
# that misses a slew or capacitance limit on the extracted parasitics loses
# its wires and its antenna diodes, which stood for the old route, and a net
# longer than CAL_ECO_SPLIT_LENGTH gets buffers at even steps from its
# driver toward its loads. The antenna rounds below protect the new routes.
proc eco_violating_nets {} {
    set file [file join $::env(REPORTS_DIR) eco_electrical_before.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set fh [open $file]
    set names {}
    foreach line [split [read $fh] "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    close $fh
    set nets [dict create]
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
        set macro_pin 0
        foreach iterm [$dbnet getITerms] {
            if {[[$iterm getInst] getName] eq [lindex [split $name /] 0] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                set macro_pin 1
            }
        }
        if {$macro_pin} continue
        dict set nets [$dbnet getName] $dbnet
    }
    # Sorted by name, so that the edits come in the same order in every run
    return [lmap name [lsort [dict keys $nets]] {dict get $nets $name}]
}

# A point inside a macro moves to the nearest point 10 um outside its edge.
proc eco_outside_macros {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        set xl [$box xMin]; set yl [$box yMin]; set xh [$box xMax]; set yh [$box yMax]
        if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
        set gap 10000
        set moves [list [list [expr {$x - $xl}] [expr {$xl - $gap}] $y] \
            [list [expr {$xh - $x}] [expr {$xh + $gap}] $y] \
            [list [expr {$y - $yl}] $x [expr {$yl - $gap}]] \
            [list [expr {$yh - $y}] $x [expr {$yh + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    return [list $x $y]
}

proc eco_net_box {net} {
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x; lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set detoured [expr {$eco_pass eq "main" ? [eco_violating_nets] : {}}]
set removed_diodes 0
set split_buffers 0
set buffer_master [[ord::get_db] findMaster $::env(CAL_ECO_SPLIT_BUFFER)]
foreach net $detoured {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::env(CAL_ECO_DIODE_CELL)} {
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr removed_diodes
        }
    }
    # A pin taken off and put back marks the net for the timer, which then
    # estimates it from placement instead of the detoured extraction.
    set first [lindex [$net getITerms] 0]
    $first disconnect
    $first connect $net
    lassign [eco_net_box $net] x0 y0 x1 y1
    set half [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    eco_note [format "detoured %-40s half perimeter %7.1f um, %d loads" $name $half [llength $loads]]
    if {$driver eq "" || [llength $loads] == 0 || $half <= $::env(CAL_ECO_SPLIT_LENGTH)} continue
    # Buffers at even steps on the line from the driver to the loads' centroid,
    # each driving the next, the last one the loads.
    lassign [[$driver getInst] getLocation] dx dy
    set cx 0; set cy 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $loads]}]; set cy [expr {$cy / [llength $loads]}]
    set steps [expr {int(ceil($half / $::env(CAL_ECO_SPLIT_LENGTH)))}]
    set upstream $net
    set downstream_loads $loads
    for {set i 1} {$i < $steps} {incr i} {
        set x [expr {int($dx + ($cx - $dx) * $i / double($steps))}]
        set y [expr {int($dy + ($cy - $dy) * $i / double($steps))}]
        lassign [eco_outside_macros $x $y] x y
        set buffer [odb::dbInst_create $block $buffer_master eco_split_${name}_$i]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out_net [odb::dbNet_create $block eco_split_net_${name}_$i]
        [$buffer findITerm A] connect $upstream
        foreach iterm $downstream_loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        [$buffer findITerm X] connect $out_net
        set upstream $out_net
        incr split_buffers
    }
}
global_connect
eco_note "detoured nets: [llength $detoured], $removed_diodes antenna diodes removed, $split_buffers buffers put in"

# ------------------------------------------------------------------------------
# Detoured clock nets
# ------------------------------------------------------------------------------

# On run F08's layout the global route took seven clock nets round a macro
# where a horizontal cut of the south edge channel under the solver store
# had overflowed (capacity 14 to 16 per gcell at x = 1718 to 1739 um): the
# nets of the solver gate copy in that channel, 182 to 367 um across their
# pins, got 2.2 to 2.5 mm of wire and about 0.5 pF each, and clocked the
# solver's registers at up to 6.10 ns (record F08). A clock net whose guides
# span more than CAL_ECO_CLOCK_DETOUR um beyond its pins' bounding box (half
# perimeter) loses its wires, and the global route below, which counts no
# demand of the routed nets, gives it guides along the direct way; the
# detailed router then finds the tracks among the routed nets.
proc eco_box_half_perimeter {xs ys} {
    if {![llength $xs]} { return 0.0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
set clock_detours 0
if {$eco_pass eq "clock"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set xs {}; set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend xs $x; lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [$box xMin]; lappend ys [$box yMin]
            }
        }
        set gxs {}; set gys {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend gxs [$box xMin] [$box xMax]; lappend gys [$box yMin] [$box yMax]
        }
        set pins [eco_box_half_perimeter $xs $ys]
        set guides [eco_box_half_perimeter $gxs $gys]
        if {$guides - $pins <= $::env(CAL_ECO_CLOCK_DETOUR)} continue
        odb::dbWire_destroy [$net getWire]
        incr clock_detours
        eco_note [format "detoured clock net %-36s pins %7.1f um, guides %7.1f um across" [$net getName] $pins $guides]
    }
}
eco_note "detoured clock nets: $clock_detours"

# ------------------------------------------------------------------------------
# Antenna diodes that the routes do not need
# ------------------------------------------------------------------------------

# The route stage puts diodes on the global route's estimate, and most of
# them stand on nets whose detailed routes meet the antenna rules without
# them: on run F07's layout 176 of the 818 nets with diodes missed a rule
# with every diode taken off (record E03). With CAL_ECO_PRUNE_DIODES = 1
# every diode is taken off and the rules are checked on the routed wires.
# Nets that miss get their diodes back; the others lose their diodes and
# their wires, and are routed again below, where the antenna rounds check
# the new routes.
set pruned_diodes 0
set pruned_nets 0
if {$eco_pass eq "main" && $::env(CAL_ECO_PRUNE_DIODES)} {
    set diode_pins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CAL_ECO_DIODE_CELL)} continue
        set iterm [$inst findITerm DIODE]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend diode_pins [$net getName] $iterm
        $iterm disconnect
    }
    set file [file join $::env(REPORTS_DIR) eco_antennas_without_diodes.rpt]
    set misses [check_antennas -report_file $file]
    set missing [dict create]
    set fh [open $file]
    foreach line [split [read $fh] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} { dict set missing $name 1 }
    }
    close $fh
    if {[dict size $missing] != $misses} {
        error "eco_timing: check_antennas reports $misses nets, its report names [dict size $missing]"
    }
    dict for {name iterms} $diode_pins {
        set net [$block findNet $name]
        if {[dict exists $missing $name] || [dict exists $missing [string map {\\ ""} $name]]} {
            foreach iterm $iterms { $iterm connect $net }
            continue
        }
        foreach iterm $iterms {
            odb::dbInst_destroy [$iterm getInst]
            incr pruned_diodes
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set first [lindex [$net getITerms] 0]
        $first disconnect
        $first connect $net
        incr pruned_nets
    }
    eco_note "antenna diodes: [dict size $diode_pins] nets with diodes, $misses miss without them, $pruned_diodes diodes taken off $pruned_nets nets"
}

# ------------------------------------------------------------------------------
# Clock nets over the clock-path slew limit
# ------------------------------------------------------------------------------

# The requirements have the tree meet the SDC's clock-path slew limit at the
# slow corner at every pin of the tree, and repair_design leaves clock nets
# alone. On run F09's layout the leaf balance's clkbuf_1 pads, each driving
# a clkbuf_16 leaf's input some 20 to 30 um away, gave 0.21 to 0.32 ns there
# (the own clock check counted 338 pins over 0.22 ns at ss, run E08's
# clkbuf_4 pads 19). The main pass gives the driver of each clock net whose
# worst pin slew at the slow corner is over CAL_ECO_CLOCK_SLEW the first
# cell after its own in CAL_ECO_CLOCK_CELLS that brings the net within it,
# or the last; on F09's ECO result 287 pads went to clkbuf_2 (0.21 to 0.26
# ns to 0.10 to 0.13 ns), and 11 trunk nets whose drivers are already
# clkbuf_16 or clkinv_16 stay over and are listed (record E09). The limit
# lies below the SDC's 0.22 ns for the routes of the resized cells' nets.
proc eco_clock_slews {} {
    set ladder $::env(CAL_ECO_CLOCK_CELLS)
    set limit $::env(CAL_ECO_CLOCK_SLEW)
    set over 0
    set larger 0
    set left {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set pins {}
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { set driver $iterm }
            lappend pins $name
        }
        if {$driver eq ""} continue
        set worst [eco_worst_slew $pins]
        if {$worst <= $limit} continue
        incr over
        set inst [$driver getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set rung [lsearch -exact $ladder $master]
        if {$rung < 0 || $rung == [llength $ladder] - 1} {
            lappend left [format "%s %s %.3f" $name $master $worst]
            continue
        }
        set before $worst
        for {set i [expr {$rung + 1}]} {$i < [llength $ladder]} {incr i} {
            set cell [lindex $ladder $i]
            replace_cell $name $cell
            set worst [eco_worst_slew $pins]
            if {$worst <= $limit} break
        }
        incr larger
        eco_note [format "clock driver %-32s %s to %s: worst slew on its net %.3f to %.3f ns" \
            $name $master $cell $before $worst]
    }
    foreach item $left { eco_note "clock driver left: $item" }
    eco_note "clock nets: $over over [format %.3f $limit] ns at the slow corner, $larger drivers made larger, [llength $left] left"
}
proc eco_worst_slew {pins} {
    set worst 0.0
    foreach name $pins {
        set pin [get_pins $name]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Delay cells that the real clocks no longer need
# ------------------------------------------------------------------------------

# The route stage repairs hold on the global route's estimate, where a clock
# net that the global route took round a macro reaches its registers late,
# and its delay cells stay once the clock pass has routed that net again.
# On run F09's layout the route stage put a dlygate4sd3_1 (1.33 ns at ss)
# behind u_solver.item[0] while net_clock_solver_1_3 ran 1,187 um of guides
# for 182 um of pins; with the clock routed again the path missed setup by
# 0.161 ns after the main pass's repair, and its hold slack through the
# delay cell was 0.829 ns (record E09). The main pass gives each delay cell
# of CAL_ECO_RELIEF_CELLS (longest delay first) on a path that misses the
# setup margin the shortest cell of the list after it whose hold slack
# through its output, with both corners loaded, keeps
# CAL_ECO_RELIEF_HOLD_MARGIN; a cell that no shorter one leaves that margin
# stays. The hold pass then times every hold with the fast corner alone and
# the functional SDC, the register bus crossings too, and repairs what is
# left. Every cell of the list is narrower than the one before it, so the
# swap leaves each cell on its site.
proc eco_relieve_delays {} {
    set ladder $::env(CAL_ECO_RELIEF_CELLS)
    set margin $::env(CAL_ECO_RELIEF_HOLD_MARGIN)
    set tried 0
    set relieved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set rung [lsearch -exact $ladder $master]
        if {$rung < 0 || $rung == [llength $ladder] - 1} continue
        set name [$inst getName]
        set pin [get_pins $name/X]
        set setup [get_property $pin slack_max]
        if {$setup >= $::env(CAL_ECO_SETUP_MARGIN)} continue
        incr tried
        set hold [get_property $pin slack_min]
        set chosen ""
        for {set i [expr {[llength $ladder] - 1}]} {$i > $rung} {incr i -1} {
            set cell [lindex $ladder $i]
            replace_cell $name $cell
            set new_hold [get_property $pin slack_min]
            if {$new_hold >= $margin} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            replace_cell $name $master
            eco_note [format "delay cell %-12s %s kept: setup %.3f ns, hold %.3f ns, no shorter cell keeps %.2f ns" \
                $name $master $setup $hold $margin]
            continue
        }
        incr relieved
        eco_note [format "delay cell %-12s %s to %s: setup %.3f to %.3f ns, hold %.3f to %.3f ns" $name \
            $master $chosen $setup [get_property $pin slack_max] $hold $new_hold]
    }
    eco_note "delay cells: $tried on paths under the setup margin, $relieved made shorter"
}

# The repair runs without the incremental global router. Started on the
# routed database, it reads its routes from the guides and stopped the setup
# repair after its first few sizes (GRT-0703). repair_timing also switches a
# design that still reads as routed to that router, so it is told otherwise.
rename ::design_is_routed ::cal_design_is_routed
proc ::design_is_routed {args} { return 0 }

# Setup repair keeps CAL_ECO_SETUP_MARGIN
# (0.10 ns), which the routes of the changed nets may take back from the
# placement estimate. repair_design's margins are smaller than the route
# stage's, so that it changes the nets that miss or nearly miss on the
# extracted parasitics and leaves the rest of the routed layout alone.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 1
if {$eco_pass eq "clock"} {
    # Nothing is repaired before the clock nets are routed again.
} elseif {$eco_pass eq "main"} {
    eco_clock_slews
    eco_relieve_delays
    repair_design -slew_margin $::env(CAL_ECO_SLEW_MARGIN) -cap_margin $::env(CAL_ECO_CAP_MARGIN) \
        -match_cell_footprint -verbose
    repair_timing -setup -setup_margin $::env(CAL_ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -match_cell_footprint -verbose
} else {
    # Only the fast corner is loaded, where setup has nanoseconds to spare;
    # sign-off reads setup at every corner on the routed result.
    repair_timing -hold -hold_margin $::env(CAL_ECO_HOLD_MARGIN) -match_cell_footprint -verbose
}
cal_keep_sync_nets 0

rename ::design_is_routed {}
rename ::cal_design_is_routed ::design_is_routed

if {$eco_pass ne "clock"} { eco_slack repaired $::env(CORNERS) }

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_insts $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# The padding check also reads the locked cells, which the route stage
# placed with no padding in force; a miss is logged and left to the DRC.
if {[catch {check_placement -verbose} message]} {
    eco_note "check_placement with conb_1 padding: $message"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

# Wires of nets whose pins changed, or which reach a changed cell, are
# removed and routed again.
set changed_names [dict create]
foreach inst $changed_insts { dict set changed_names [$inst getName] 1 }
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_pins $net]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_names [[$iterm getInst] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
}
eco_note "repair: [llength $changed_insts] new or resized cells, $rerouted nets routed again"

# ------------------------------------------------------------------------------
# Routing, antennas and fill
# ------------------------------------------------------------------------------

# The nets without wires get guides from a global route. With
# CAL_ECO_GLOBAL_ROUTE = incremental the incremental global router, started
# once the cells are legal, routes them with every routed net's guides as
# demand, each net marked by taking one pin off and putting it back. On run
# F07's layout it gave four nets from the channel on the notch's west edge
# to the east leg guides only around their drivers, the detailed router ran
# them through the notch's obstruction, and its violations stayed at about
# 150 for 64 passes (record E03). With plain (the default) the stock global
# route routes the nets without wires, whose guides then count no demand of
# the routed nets (record E02). Either way every net's guides must reach
# every one of its pins.
set_global_routing_layer_adjustment met1 $::env(CAL_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(CAL_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(CAL_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(CAL_GRT_ADJUST_MET4)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted $net
}
eco_note "global route: [llength $unrouted] nets without wires, $::env(CAL_ECO_GLOBAL_ROUTE) global route"
if {$::env(CAL_ECO_GLOBAL_ROUTE) eq "incremental"} {
    global_route -start_incremental
    foreach net $unrouted {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} elseif {$::env(CAL_ECO_GLOBAL_ROUTE) eq "plain"} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
    error "eco_timing: CAL_ECO_GLOBAL_ROUTE is $::env(CAL_ECO_GLOBAL_ROUTE), not incremental or plain"
}

# A pin counts as reached when a guide box, grown by one gcell (6.9 um),
# holds its centre.
set guide_length 0
set short_nets {}
foreach net $unrouted {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set guide_length [expr {$guide_length + max([$box dx], [$box dy])}]
        lappend boxes [list [expr {[$box xMin] - 6900}] [expr {[$box yMin] - 6900}] \
            [expr {[$box xMax] + 6900}] [expr {[$box yMax] + 6900}]]
    }
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set inside 0
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} { set inside 1; break }
        }
        if {!$inside} { lappend short_nets [$net getName]; break }
    }
}
eco_note "global route: guides of the rerouted nets [expr {$guide_length / 1000}] um, [llength $short_nets] nets whose guides miss a pin"
if {[llength $short_nets]} {
    error "eco_timing: guides miss a pin on [llength $short_nets] nets, [lrange $short_nets 0 9]"
}

# A clock net of this pass whose new guides detour gets guides along the
# direct way (flow/scripts/eco_clock_guides.tcl).
source $::env(CAL_FLOW_SCRIPTS)/eco_clock_guides.tcl
eco_direct_clock_guides $unrouted

# The database with the new guides is the route session's input
# (flow/scripts/eco_route.tcl), so that a route that stops can start again
# from here.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_${eco_pass}_before_route.odb
close $report
