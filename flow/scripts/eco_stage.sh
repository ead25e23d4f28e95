#!/bin/bash
# ==============================================================================
# eco_stage.sh    the ECO stage's passes on the routed database
# ==============================================================================

# Runs the clock, main and hold passes of flow/scripts/eco_timing.tcl, each
# followed by its route sessions (flow/scripts/eco_route.sh), and writes
# 6_0_eco.done once the last route session has written 6_1_fill.odb. The
# hold pass loads the corner CAL_ECO_HOLD_CORNER alone and the SDC of the
# mode CAL_ECO_HOLD_MODE (default func). CAL_ECO_FROM
# (clock, main or hold; default clock) starts at a later pass, whose input
# the pass before has written. Needs CAL_FLOW_RESULTS (the results folder)
# and CAL_FLOW_ORFS (the make command of the flow).
set -u
results=$CAL_FLOW_RESULTS
passes="clock main hold"
case "${CAL_ECO_FROM:-clock}" in
    clock) ;;
    main) passes="main hold" ;;
    hold) passes="hold" ;;
    *) echo "eco_stage.sh: CAL_ECO_FROM is $CAL_ECO_FROM, not clock, main or hold"; exit 1 ;;
esac
rm -f "$results/6_0_eco.done"
# A pin without access point (DRT-1231) that a route session names stays
# listed for the later passes, whose route sessions clear the wires around
# it at their start: on run F08's layout every route session stopped on
# the same reset pin of u_solver.item[3] otherwise (run E08b).
[ "${CAL_ECO_FROM:-clock}" = clock ] && rm -f "$results/6_0_eco_access_pins.txt"
# Every session of the stage loads its database with this placeholder and
# then reads one SDC itself, never an SDC over a written one. The written
# SDC (5_route.sdc, 6_1_fill.sdc) gives test_mode and scan_en input delays
# of two clocks, each with a reference pin; the flow SDC's first
# set_input_delay on them, without -add_delay, then deletes the ddc_clk
# delay, which OpenSTA keeps in its index of reference pins, and a later
# timing update at that reference pin reads the deleted delay and stops with
# ORD-2018 ("Pin is not ITerm or BTerm or modITerm").
echo "# placeholder: the session reads its SDC after the load" > "$results/6_0_eco_placeholder.sdc"
for pass in $passes; do
    corners=""
    if [ "$pass" = hold ]; then
        corners="CORNERS=${CAL_ECO_HOLD_CORNER:?}"
        # The hold pass reads a mode's SDC, as sign-off does, after the
        # parasitics.
        corners="$corners CAL_ECO_HOLD_SDC=constraints/cal_engine_${CAL_ECO_HOLD_MODE:-func}.sdc"
    fi
    echo "eco_stage.sh: $pass pass $(date)"
    $CAL_FLOW_ORFS $corners CAL_ECO_PASS=$pass run RUN_SCRIPT=flow/scripts/eco_timing.tcl \
        RUN_LOG_NAME_STEM=6_0_eco_$pass || { echo "eco_stage.sh: $pass pass failed"; exit 1; }
    echo "eco_stage.sh: $pass route $(date)"
    CAL_FLOW_ORFS="$CAL_FLOW_ORFS CAL_ECO_ROUTE_INPUT=6_0_eco_${pass}_before_route.odb" \
        CAL_ECO_ROUTE_STEM=6_0_eco_${pass}_route flow/scripts/eco_route.sh \
        || { echo "eco_stage.sh: $pass route failed"; exit 1; }
done
touch "$results/6_0_eco.done"
echo "eco_stage.sh: done $(date)"
