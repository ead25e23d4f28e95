# ==============================================================================
# post_global_route.tcl    antenna repair on the global route
# ==============================================================================

# Diodes placed now are routed in the first detailed route, where each later
# round of antenna repair costs another one. The margin covers the detours
# that the detailed router adds to the global route.
source $::env(CAL_FLOW_SCRIPTS)/sync_nets.tcl
cal_keep_sync_nets 0
# The repair's own incremental route stops the stage with GRT-0232 when its
# diodes leave some overflow (32 edges in run F07), although the detailed
# router clears that much. The error is reported and the stage goes on.
if {$::env(CAL_GRT_ANTENNA_ITERATIONS) > 0} {
    if {[catch {repair_antennas -iterations $::env(CAL_GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(CAL_GRT_ANTENNA_MARGIN)} message]} {
        puts "post_global_route: antenna repair ended with: $message"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
    check_placement
}
