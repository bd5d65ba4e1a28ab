#!/usr/bin/env bash
# Front-end unit timing
#
# Usage: tests/unit/front/timing.sh [UNIT...]
# Synthesizes each unit alone with the project's synthesis script and times it with OpenSTA at the slow corner.
set -euo pipefail
cd "$(dirname "$0")/../../.."

units=("$@")
if [[ ${#units[@]} -eq 0 ]]; then
    units=(sensor_rx stabilizer wavelet_v wavelet_h)
fi
target_slack=0.6
build=build/front/timing
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the synthesis settings of the flow
setting() {
    make -s --no-print-directory -f flow/config.mk -f <(printf 'show-%%:\n\t@echo $($*)\n') "show-$1"
}
for name in ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF ADDER_MAP DONT_USE CLOCK_GATE TIE_HIGH TIE_LOW; do
    export "$name=$(setting "$name")"
done
export ABC_CLOCK_PS=7500
export SCAN_MAP=flow/scan_map.v
export SLOW_LIBS="$cell_lib $sram_lib"

unit_files() {
    case $1 in
        sensor_rx) echo rtl/cells/synchronizer.sv rtl/sensor_fifo.sv rtl/sensor_rx.sv ;;
        stabilizer) echo rtl/stabilizer.sv ;;
        wavelet_v) echo rtl/cells/sram_1p_256x64.sv rtl/wavelet_v.sv ;;
        wavelet_h) echo rtl/lifting_stage.sv rtl/band_queue.sv rtl/wavelet_h.sv ;;
        *) echo "unknown unit $1" >&2; return 1 ;;
    esac
}

failed=0
summary=()
for unit in "${units[@]}"; do
    folder=$build/$unit
    mkdir -p "$folder"
    files=$(unit_files "$unit")
    python3 -c "import json, sys; json.dump({'files': sys.argv[1:], 'inc': ['rtl']}, open('$folder/design.json', 'w'))" $files

    # Synthesize
    echo "timing: synthesizing $unit"
    if ! DESIGN_JSON=$folder/design.json DESIGN_TOP=$unit STAGE_DIR=$folder \
        yosys -q -l "$folder/synth.log" -c flow/synth.tcl > /dev/null 2>&1; then
        echo "timing: $unit synthesis failed, see $folder/synth.log"
        failed=1
        summary+=("$unit: synthesis failed")
        continue
    fi

    # Time it
    echo "timing: running OpenSTA on $unit"
    if ! UNIT=$unit NETLIST=$folder/$unit.v CELL_LIB=$cell_lib SRAM_LIB=$sram_lib \
        sta -no_init -no_splash -threads 2 -exit tests/unit/front/timing.tcl > "$folder/sta.log" 2>&1; then
        echo "timing: $unit OpenSTA failed, see $folder/sta.log"
        failed=1
        summary+=("$unit: OpenSTA failed")
        continue
    fi
    slack=$(awk '/^worst slack core/ {print $4}' "$folder/sta.log")
    sensor_slack=$(awk '/^worst slack sensor/ {print $4}' "$folder/sta.log")
    reset_slack=$(awk '/^worst slack reset/ {print $4}' "$folder/sta.log")
    cells=$(awk '/ cells$/ {print $1; exit}' "$folder/stat.txt")
    flops=$(awk '/sg13g2_sdf/ {n += $1} END {print n + 0}' "$folder/stat.txt")
    gates=$(awk '/sg13g2_slgcp/ {n += $1} END {print n + 0}' "$folder/stat.txt")
    area=$(awk '/Chip area/ {print $NF; exit}' "$folder/stat.txt")
    if [[ -z $slack ]]; then
        echo "timing: $unit has no core slack in $folder/sta.log"
        failed=1
        summary+=("$unit: no slack reported")
        continue
    fi
    line="$unit: worst core slack $slack ns"
    [[ -n $sensor_slack ]] && line+=", sensor slack $sensor_slack ns"
    line+=", reset recovery $reset_slack ns, $cells cells, $flops flops, $gates clock gates, area $area um2"
    if awk -v s="$slack" -v t="$target_slack" 'BEGIN {exit !(s < t)}'; then
        line+=" (below the target of +$target_slack ns)"
        failed=1
    fi
    echo "timing: $line"
    summary+=("$line")
done

echo
printf '%s\n' "${summary[@]}"
if [[ $failed -ne 0 ]]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
