#!/usr/bin/env bash
# Kerikeri second ECO round: mend the clock pins' slew, repair every mode on the first round's extracted wires, then
# route what changed
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
db=$STAGE_DIR/repair.odb

# One pass: scale the extracted capacitance of ECO_SPEF to each corner's RC, as sign-off reads them, mend the clock
# pins, repair each mode on those wires and route the changes. The first pass starts from the first ECO round's
# database. Where its route leaves setup or hold under 0 in func, on its own extraction, a later pass repairs the
# routed database on that extraction and routes again, up to ECO_PASSES passes: the route of the changes moved setup by
# 0.10 and 0.12 ns at endpoints that the repair had left at +0.06 and +0.10 ns on the route view's layout
# (runs/global_route_model.rst).
eco_pass() {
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
ECO_IN_DB=$db "${openroad[@]}" flow/eco_route.tcl | tee "$STAGE_DIR/route_pass_$pass.log"
}

for pass in $(seq 1 "$ECO_PASSES"); do
    echo "eco: pass $pass"
    eco_pass
    # The route session's worst setup and hold slack over every path group, in func on the extracted wires
    read -r setup hold < <(awk '/^== after the ECO, extracted/ {found = 1}
        found && $1 == "worst" && $3 == "max" {setup = $4}
        found && $1 == "worst" && $3 == "min" {hold = $4}
        END {if (setup == "" || hold == "") exit 1; print setup, hold}' "$STAGE_DIR/route_pass_$pass.log") || {
        echo "eco: no worst slack in the route session's report of pass $pass" >&2
        exit 1
    }
    echo "eco: pass $pass routed, setup $setup ns, hold $hold ns"
    if awk -v setup="$setup" -v hold="$hold" 'BEGIN {exit !(setup >= 0 && hold >= 0)}'; then
        break
    fi
    # The next pass starts from this pass's routed database and its extraction
    ECO_DB=$STAGE_DIR/$DESIGN_TOP.odb
    ECO_SPEF=$STAGE_DIR/$DESIGN_TOP.pass_$pass.spef
    cp "$STAGE_DIR/$DESIGN_TOP.spef" "$ECO_SPEF"
done
