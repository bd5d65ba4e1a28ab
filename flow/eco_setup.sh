#!/usr/bin/env bash
# Kerikeri setup ECO: buffer the slow drivers on the paths that the second ECO round leaves under its setup margin,
# then route what changed
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
db=$STAGE_DIR/repair.odb

# Scale the second round's extraction to each corner's RC, as sign-off reads them
for corner in $CORNERS; do
    scale=$(echo "$RC_SCALE" | tr ' ' '\n' | paste - - | awk -v corner="$corner" '$1 == corner {print $2}')
    if [[ -z $scale ]]; then
        echo "eco: no RC scale for the $corner corner" >&2
        exit 1
    fi
    sed "/^\*C_UNIT /s/.*/*C_UNIT $scale PF/" "$ECO_SPEF" > "$STAGE_DIR/$corner.spef"
    grep -m 1 "^\*C_UNIT" "$STAGE_DIR/$corner.spef"
done

# Take the fill out, note every cell's master and place, and mend the clock pins at the typical corner
echo "eco: clock pins at the typical corner"
CORNERS=typ SLOW_LIBS="" FAST_LIBS="" ECO_SDCS="$FLOW_SDC $SCAN_DATA_SDC" ECO_IN_DB=$ECO_DB ECO_OUT_DB=$db \
    "${openroad[@]}" flow/eco_clock.tcl

# Buffer and size on the setup paths, then repair hold, in func
echo "eco: setup paths in func"
ECO_SDCS="$FLOW_SDC $SCAN_DATA_SDC" ECO_IN_DB=$db ECO_OUT_DB=$db "${openroad[@]}" flow/eco_setup.tcl

# Route the changes
echo "eco: route"
ECO_IN_DB=$db "${openroad[@]}" flow/eco_route.tcl
