#!/bin/bash
# ==============================================================================
# eco_route.sh    route sessions of the ECO stage
# ==============================================================================

# Runs flow/scripts/eco_route.tcl until it routes. A session that stops on a
# pin without access point (DRT-1231) names the pin in
# 6_0_eco_access_pins.txt, and the next session clears the wires around it.
# Needs CAL_FLOW_RESULTS (the results folder), CAL_FLOW_ORFS (the make
# command of the flow) and CAL_ECO_ROUTE_ATTEMPTS (from the flow settings,
# else 4); CAL_ECO_ROUTE_STEM names the sessions' logs (default
# 6_0_eco_route), and the input database is CAL_ECO_ROUTE_INPUT of the flow
# command (flow/scripts/eco_route.tcl).
set -u
pins=$CAL_FLOW_RESULTS/6_0_eco_access_pins.txt
attempts=${CAL_ECO_ROUTE_ATTEMPTS:-4}
for attempt in $(seq 1 "$attempts"); do
    before=$( [ -f "$pins" ] && wc -l < "$pins" || echo 0 )
    $CAL_FLOW_ORFS run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=${CAL_ECO_ROUTE_STEM:-6_0_eco_route}_$attempt && exit 0
    after=$( [ -f "$pins" ] && wc -l < "$pins" || echo 0 )
    if [ "$after" -le "$before" ]; then
        echo "eco_route.sh: route session $attempt failed without naming a pin"
        exit 1
    fi
    echo "eco_route.sh: route session $attempt stopped on a pin without access point; starting again"
done
echo "eco_route.sh: no route after $attempts sessions"
exit 1
