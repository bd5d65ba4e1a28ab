#!/usr/bin/env bash
# Kerikeri clock tree stage
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
db=$STAGE_DIR/$DESIGN_TOP.odb

# Build the trees and repair the functional mode
"${openroad[@]}" flow/cts.tcl

# Repair hold in each test mode with its own constraints
MODE=capture MODE_DB=$db MODE_SDC="flow/constraints/capture.sdc $SCAN_DATA_SDC" "${openroad[@]}" flow/hold_modes.tcl
MODE=shift MODE_DB=$db MODE_SDC="$SHIFT_SDC" "${openroad[@]}" flow/hold_modes.tcl
