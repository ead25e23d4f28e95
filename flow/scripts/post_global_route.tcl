# ==============================================================================
# post_global_route.tcl    antenna repair on the global route
# ==============================================================================

# Diodes placed now are routed in the first detailed route, where each later
# round of antenna repair costs another one. The margin covers the detours
# that the detailed router adds to the global route.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 0
if {$::env(CAL_GRT_ANTENNA_ITERATIONS) > 0} {
    repair_antennas -iterations $::env(CAL_GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(CAL_GRT_ANTENNA_MARGIN)
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
    check_placement
}
