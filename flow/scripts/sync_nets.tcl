# ==============================================================================
# sync_nets.tcl    synchronizer nets kept from repair
# ==============================================================================

# The net from a synchronizer's first stage to its second carries no cell:
# clock_trunks.tcl hangs both stages on one leaf and marks the net, and the
# stages that repair timing keep the mark while they repair. Antenna repair
# connects diodes, which a marked net refuses, so it runs with the mark off.
# Returns the number of nets.
proc ::cal_keep_sync_nets {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *sync_stage1* [$inst getName]]} continue
        # Tie cells take their flop's name.
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        [[$inst findITerm Q] getNet] setDoNotTouch $keep
        incr count
    }
    puts "sync_nets: $count synchronizer nets [expr {$keep ? {kept from} : {open to}}] repair"
    return $count
}
