#!/usr/bin/env bash
# Kerikeri second ECO round: mend the clock pins' slew, repair every mode on the first round's extracted wires, then
# route what changed
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
db=$STAGE_DIR/repair.odb

# Scale the first round's extracted capacitance to each corner's RC, as sign-off reads them
for corner in $CORNERS; do
    scale=$(echo "$RC_SCALE" | tr ' ' '\n' | paste - - | awk -v corner="$corner" '$1 == corner {print $2}')
    if [[ -z $scale ]]; then
        echo "eco: no RC scale for the $corner corner" >&2
        exit 1
    fi
    sed "/^\*C_UNIT /s/.*/*C_UNIT $scale PF/" "$ECO_SPEF" > "$STAGE_DIR/$corner.spef"
    grep -m 1 "^\*C_UNIT" "$STAGE_DIR/$corner.spef"
done

# Clock pins over the slew limit at the typical corner, in a session with that corner alone
echo "eco: clock pins at the typical corner"
CORNERS=typ SLOW_LIBS="" FAST_LIBS="" ECO_SDCS="$FLOW_SDC $SCAN_DATA_SDC" ECO_IN_DB=$ECO_DB ECO_OUT_DB=$db \
    "${openroad[@]}" flow/eco_clock.tcl

# Repair each mode in turn with its own constraints
input=$db
for mode in $ECO_MODES; do
    case $mode in
        func) sdcs="$FLOW_SDC $SCAN_DATA_SDC" ;;
        capture) sdcs="flow/constraints/capture.sdc $SCAN_DATA_SDC" ;;
        shift) sdcs="$SHIFT_SDC" ;;
        *) echo "eco: unknown mode $mode" >&2; exit 1 ;;
    esac
    echo "eco: repair in $mode"
    ECO_MODE=$mode ECO_SDCS="$sdcs" ECO_IN_DB=$input ECO_OUT_DB=$db "${openroad[@]}" flow/eco_repair.tcl
    input=$db
done

# Route the changes
echo "eco: route"
ECO_IN_DB=$db "${openroad[@]}" flow/eco_route.tcl
