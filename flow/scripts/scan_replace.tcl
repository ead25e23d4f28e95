# ==============================================================================
# scan_replace.tcl    plain flops to their scan twins
# ==============================================================================

# Each flop becomes the kit's scan flop of the same drive (dfrtp to sdfrtp and
# so on). odb cannot swap masters whose pin lists differ, so each flop is
# created anew under its own name and its nets are moved across. SCE joins
# scan_en; SCD loops back to the flop's own Q until the chains are stitched
# after global placement. The divider flop is left plain because its output
# is the register bus clock. The bus clock phase samples, the lock and the
# joint reset synchronizers beside it are scanned, since the lock flop
# observes the sample logic.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded {u_clock_div.divider*}

# An exception that starts at a flop's clock pin loses it with the plain
# flop, and write_sdc then gives it an empty -from, which stops the next
# stage (STA-0560). The lock's exceptions are taken out before the swap and
# come back with the flow SDC below.
set lock_pins [get_pins -quiet u_clock_div.phase_locked*/CLK]
if {[llength $lock_pins]} { unset_path_exceptions -setup -hold -from $lock_pins }

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} { lappend kept $name; continue }

    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} { set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1] }
    if {$twin eq "NULL"} { error "scan_replace: no scan twin for [$master getName] ($name)" }

    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        set iterm [$scan_flop findITerm $pin]
        if {$iterm eq "NULL"} { error "scan_replace: $name has no pin $pin on [$twin getName]" }
        $iterm connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block scan_q_$replaced]
        [$scan_flop findITerm Q] connect [dict get $nets Q]
    }
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    incr replaced
}

# Exceptions that name flop pins lost those pins with the plain flops, and
# OpenSTA keeps them with no -to at all: every path from core_clk or ddc_clk
# would be bounded to 12 ns and left without a hold check. They are removed
# and the flow SDC is read again against the scan flops.
foreach clock {core_clk ddc_clk} {
    unset_path_exceptions -setup -hold -from [get_clocks $clock]
}
read_sdc $::env(CAL_FLOW_SDC)

set report [open $::env(REPORTS_DIR)/scan_replace.txt w]
puts $report "replaced $replaced"
puts $report "kept plain [llength $kept]: $kept"
close $report
puts "scan_replace: $replaced flops replaced, [llength $kept] kept plain"
