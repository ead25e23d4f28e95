# ==============================================================================
# eco_extract.tcl    parasitics of the routed database for the ECO stage
# ==============================================================================

# Extraction runs in a session of its own. In run F05 the detailed route of
# an ECO session that had extracted the database itself stopped on wires it
# read as neither horizontal nor vertical (DRT-1010).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CAL_ECO_CUT_RESISTANCE) {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(CAL_ECO_RCX_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}
