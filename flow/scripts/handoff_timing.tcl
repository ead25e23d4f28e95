# ==============================================================================
# handoff_timing.tcl    SPEF or Liberty view of one corner
# ==============================================================================

# Each session loads one corner. With several, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.

set step   $::env(CAL_STEP)
set corner $::env(CAL_CORNER)
set spef   $::env(CAL_SPEF)
set work   $::env(CAL_WORK)
file mkdir $work

proc prepend {file lines} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel [join $lines \n]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

foreach lib $::env(CAL_LIBS) { read_liberty $lib }
read_db $::env(CAL_DB)
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

if {$step eq "extract"} {
    if {!$routed} {
        # An unrouted database has no wires to extract. The estimate from
        # placement is written out, and each view session estimates again.
        puts "WARNING: [file tail $::env(CAL_DB)] is not routed, parasitics are estimated from placement"
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
        prepend $spef [list \
            "// cal_engine, $corner: estimated from placement by estimate_parasitics, not extracted" \
            "// written by flow/scripts/handoff_timing.tcl from [file tail $::env(CAL_DB)]"]
        exit
    }

    # The technology LEF gives the cuts no resistance, so the kit's values
    # are set on the layers before extraction.
    set tech [ord::get_db_tech]
    foreach {layer ohms} $::env(CAL_CUT_RESISTANCE) {
        [$tech findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CAL_RCX_RULES)
    write_spef $spef
    file delete [$block getName].totCap
    prepend $spef [list \
        "// cal_engine, $corner: extracted by OpenRCX with [file tail $::env(CAL_RCX_RULES)]" \
        "// cut resistances (ohm): $::env(CAL_CUT_RESISTANCE)" \
        "// written by flow/scripts/handoff_timing.tcl from [file tail $::env(CAL_DB)]"]
    exit
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set mode $::env(CAL_MODE)
set view $::env(CAL_VIEW)

# write_timing_model counts an input's driving cell into every arc, the clock
# ports' too, and an output's load into its clock-to-output delay, which the
# chip's load then adds to again. The views are written from a copy of the
# SDC without either.
set source_sdc [open $::env(CAL_SDC)]
set sdc $work/cal_engine_${mode}_${corner}.sdc
set copy [open $sdc w]
set continued 0
while {[gets $source_sdc line] >= 0} {
    set dropped [expr {$continued || [regexp {^\s*(set_driving_cell|set_load)\M} $line]}]
    set continued [expr {$dropped && [string match {*\\} $line]}]
    if {!$dropped} { puts $copy $line }
}
close $source_sdc
close $copy

# Port delays and loads are set aside by write_timing_model, so the SDC is read
# without ::clock_tree_built and its port budgets stay on the ideal edge.
read_sdc $sdc

# ------------------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------------------

# Before routing the clock nets may have no tree, and their propagated latency
# would be that of one unbuffered net, so such a database keeps ideal clocks.
if {$routed} {
    if {![file exists $spef]} { error "no SPEF $spef for corner $corner" }
    read_spef $spef
    set parasitics "read from [file tail $spef] ([file tail $::env(CAL_RCX_RULES)])"
    set_propagated_clock [all_clocks]
    set clocks "propagated clocks"
} else {
    puts "WARNING: [file tail $::env(CAL_DB)] is not routed, parasitics are estimated and clocks are ideal"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement), not extracted"
    set clocks "ideal clocks"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name cal_engine_${mode}_${corner} -cell_name cal_engine $view
prepend $view [list \
    "/* cal_engine, $mode mode, $corner" \
    "   written by flow/scripts/handoff_timing.tcl (write_timing_model) from [file tail $::env(CAL_DB)]" \
    "   constraints: [file tail $::env(CAL_SDC)] without set_driving_cell and set_load, $clocks" \
    "   parasitics: $parasitics */"]
