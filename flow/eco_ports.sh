#!/usr/bin/env bash
# Kerikeri port-register ECO: give each late chain head its clock from a copy of a buffer higher up its branch, route
# what changed, and report the heads' and tails' latencies on the result
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
db=$STAGE_DIR/repair.odb

echo "eco: chain head clocks in shift"
ECO_IN_DB=$ECO_DB ECO_IN_SPEF_DIR=$ECO_SPEF_DIR ECO_OUT_DB=$db "${openroad[@]}" flow/eco_ports.tcl

echo "eco: route"
ECO_IN_DB=$db "${openroad[@]}" flow/eco_route.tcl

echo "eco: chain head clocks in shift after the route"
ECO_PORTS_REPORT=1 ECO_IN_DB=$STAGE_DIR/$DESIGN_TOP.odb ECO_IN_SPEF_DIR=$STAGE_DIR "${openroad[@]}" flow/eco_ports.tcl
