# ==============================================================================
# post_cts.tcl    leaf balance and timing repair on the built trees
# ==============================================================================

# Leaves padded to the latest of their tree, now that the builder's
# subtrees below them are known
clock_trunks::balance

# Port budgets count from the clocks' mean arrival at the registers, so the
# flow SDC is read again now that the trees exist. The stage's own repair is
# skipped (SKIP_CTS_REPAIR_TIMING) because it would run on the budgets of
# ideal clocks.
set ::clock_tree_built 1
read_sdc $::env(CAL_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper

# conb_1 abutting some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Pads, leaf drivers and repair buffers join the supply nets.
global_connect
