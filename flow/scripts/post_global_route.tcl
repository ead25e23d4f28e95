# ==============================================================================
# post_global_route.tcl    antenna repair on the global route
# ==============================================================================

# Diodes placed now are routed in the first detailed route, where each later
# round of antenna repair costs another one. The margin covers the detours
# that the detailed router adds to the global route.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 0
# The repair's own incremental route stopped the stage with GRT-0232 when
# its diodes left 32 overflowing edges in run F07, and dropped the global
# route with it, although the detailed router clears that much overflow, so
# the repair may leave congestion.
if {$::env(CAL_GRT_ANTENNA_ITERATIONS) > 0} {
    repair_antennas -iterations $::env(CAL_GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(CAL_GRT_ANTENNA_MARGIN) \
        -allow_congestion
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
    check_placement
}
