# ==============================================================================
# post_global_place.tcl    scan chains and clock gate placement
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock domain of a net: its source port, or axil_clk at the test clock
# mux, seen through clock gates, buffers and inverters.
proc clock_domain {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] eq "u_clock_div.u_mux.u_cell"} { return axil_clk }
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Memory read registers
# ------------------------------------------------------------------------------

# Each memory's read data register loads on the rising edge after the
# falling edge at which the macro's output becomes valid, so its path from
# the dout pin has half a period. In runs F04 and F05 the registers of the
# west leg's upper row (u_xfer3, u_target) were placed up to 1.4 mm from
# their macros, at the edge of the soft blockage over the west leg's rows,
# and those paths missed setup by up to 1.0 ns after the trees. Each read
# data register, and the cells and buffers between its dout pin and its D
# pin, go beside the pin just outside the macro face; legalization takes
# them from there. What the register drives has a whole period. The macros
# are named in CAL_READ_REGISTER_MACROS; with all seven, global route
# overflowed about ten times as many edges (study P07).

# Cells from a net forward to a read data register's D pin, at most the
# depth deep: returns {register cells} or {} when no register is reached.
proc read_path {net prefix depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            if {[string match ${prefix}.rdata* $name] && [[$iterm getMTerm] getName] eq "D"} {
                return [list $inst {}]
            }
            continue
        }
        if {$depth <= 0} continue
        set out [driver_output $inst]
        if {$out eq "NULL"} continue
        set found [read_path $out $prefix [expr {$depth - 1}]]
        if {[llength $found]} { return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]] }
    }
    return {}
}

proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set moved 0
set report [open $::env(REPORTS_DIR)/read_registers.txt w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    if {[$macro getName] ni $::env(CAL_READ_REGISTER_MACROS)} continue
    set prefix [string map {.u_macro ""} [$macro getName]]
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set found [read_path [$iterm getNet] [string map {[ \\[ ] \\]} $prefix] 6]
        if {![llength $found]} continue
        lassign $found register cells
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gap [expr {4 * $dbu}]
        # The face nearest to the pin's centre
        set faces [list [list north [expr {abs([$box yMax] - $py)}]] [list south [expr {abs($py - [$box yMin])}]] \
                        [list east [expr {abs([$box xMax] - $px)}]] [list west [expr {abs($px - [$box xMin])}]]]
        switch [lindex [lsort -integer -index 1 $faces] 0 0] {
            north { set x $px; set y [expr {[$box yMax] + $gap}] }
            south { set x $px; set y [expr {[$box yMin] - $gap - 3 * 2720}] }
            east  { set x [expr {[$box xMax] + $gap}]; set y $py }
            west  { set x [expr {[$box xMin] - $gap - 20 * $dbu}]; set y $py }
        }
        foreach inst [concat $cells [list $register]] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
        puts $report [format "%-40s %-10s %3d cells to %8.1f %8.1f" [$register getName] [[$iterm getMTerm] getName] \
            [expr {[llength $cells] + 1}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $report
puts "read registers: $moved cells moved beside their macros' dout pins"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Flops are split by clock domain. A synchronizer's first stage travels with
# its second stage right behind it, so no chain ends on a first stage and the
# first stage feeds nothing but the second. The second stage is found as the
# one flop that the first stage's Q drives, because flat synthesis names it
# after the wrapper's output. Each domain's flops are ordered along a
# serpentine of horizontal bands and cut into its share of chains.

# D pins that a net reaches, through any buffers that repair has put on it.
proc d_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            lappend found $inst
        } elseif {$pin eq "A" && $depth < 10 && [regexp {__(clk)?buf_|__dlygate} [[$inst getMaster] getName]]} {
            lappend found {*}[d_loads [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

set band [expr {50 * $dbu}]
set flops [dict create]
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {![string match *sync_stage1* [$inst getName]]} continue
    set followers [d_loads [[$inst findITerm Q] getNet]]
    if {[llength $followers] != 1} { error "scan: [$inst getName] drives [llength $followers] flops, one expected" }
    dict set second_stage [$inst getName] [lindex $followers 0]
}
set seconds [dict values $second_stage]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {$inst in $seconds} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} { error "scan: no clock domain for [$inst getName]" }
    dict lappend flops $domain $inst
}

set units [dict create]
dict for {domain members} $flops {
    set keyed {}
    foreach inst $members {
        set name [$inst getName]
        set unit [list $inst]
        if {[dict exists $second_stage $name]} { lappend unit [dict get $second_stage $name] }
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    dict set units $domain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
}

# A chain input starts at scan_in through its port buffer, or through a new
# buffer where the port had no load to buffer.
proc chain_input {index} {
    set block [ord::get_db_block]
    set net [port_net "scan_in\[$index\]"]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *__buf* [[$inst getMaster] getName]]} { return [[$inst findITerm X] getNet] }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_in_buffer_$index]
    set buffered [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set pin [lindex [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $buffered
}

# A chain output drives scan_out through its port buffer, or through a new
# buffer. The tie cell that held the port low before stitching is removed.
proc chain_output {index q_net} {
    set block [ord::get_db_block]
    set net [port_net "scan_out\[$index\]"]
    set driver [driver_of $net]
    set tie ""
    if {$driver ne "NULL" && [string match *__buf* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_driver [driver_of [$input getNet]]
        if {$tie_driver ne "NULL"} { set tie [$tie_driver getInst] }
        $input disconnect
        $input connect $q_net
    } else {
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$index]
        [$buffer findITerm A] connect $q_net
        [$buffer findITerm X] connect $net
        set pin [lindex [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBoxes] 0]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$tie ne "" && [string match *__conb* [[$tie getMaster] getName]]} {
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
        }
        if {!$used} {
            foreach iterm [$tie getITerms] {
                set tie_net [$iterm getNet]
                if {[$iterm isOutputSignal] && $tie_net ne "NULL"} {
                    $iterm disconnect
                    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }
                }
            }
            odb::dbInst_destroy $tie
        }
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain flops "first ... last"]
set index 0
foreach {domain count} $::env(CAL_SCAN_CHAINS) {
    if {![dict exists $units $domain]} { error "scan: no flops in domain $domain" }
    set ordered [dict get $units $domain]
    set total 0
    foreach unit $ordered { incr total [llength $unit] }
    set per_chain [expr {int(ceil($total / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members {}
        while {[llength $ordered] && ([llength $members] < $per_chain || $chain == $count - 1)} {
            lappend members {*}[lindex $ordered 0]
            set ordered [lrange $ordered 1 end]
        }
        if {![llength $members]} { error "scan: chain $index of $domain is empty" }
        set previous [chain_input $index]
        foreach inst $members {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        chain_output $index $previous
        puts $report [format "%-6d %-9s %7d  %s ... %s" $index $domain [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr index
    }
}
if {$index != 8} { error "scan: $index chains stitched, 8 expected" }
foreach domain [dict keys $units] {
    if {[lsearch -exact $::env(CAL_SCAN_CHAINS) $domain] < 0} { error "scan: domain $domain has no chains" }
}
close $report

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Each regional gate goes to the centroid of its sinks, and the lanes enable
# synchronizer right beside the lanes gate.

set report [open $::env(REPORTS_DIR)/clock_gates.txt w]
puts $report [format "%-24s %6s %10s %10s %10s" gate sinks x_um y_um farthest_um]
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_gate_*.u_cell [$inst getName]]} { lappend gates $inst }
}
if {[llength $gates] != 5} { error "gates: [llength $gates] regional gates found, 5 expected" }
foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} { lappend sinks [$iterm getInst] }
    }
    if {![llength $sinks]} { error "gates: [$gate getName] drives nothing" }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [center $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    set farthest 0
    foreach sink $sinks {
        lassign [center $sink] sx sy
        set farthest [expr {max($farthest, abs($sx - $x) + abs($sy - $y))}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts $report [format "%-24s %6d %10.1f %10.1f %10.1f" [$gate getName] [llength $sinks] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest / double($dbu)}]]
    if {[$gate getName] eq "u_gate_lanes.u_cell"} {
        set offset [expr {-20 * $dbu}]
        foreach inst [$block getInsts] {
            if {![string match u_lanes_en_sync.* [$inst getName]]} continue
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            set offset [expr {$offset - 10 * $dbu}]
        }
    }
}
close $report

estimate_parasitics -placement

# Synchronizer nets carry no cell from here on (flow/scripts/sync_nets.tcl);
# the chains above are stitched, so nothing else connects to them.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 1
