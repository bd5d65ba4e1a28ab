#!/usr/bin/env bash
# Scan chain stitching outside the flow
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=${PLACED_DB:-build/flow/place/kerikeri_chip.odb}
folder=${SCAN_DIR:-build/scan}
threads=${SCAN_THREADS:-4}

# Take the layout settings from the flow, so that the step runs as the flow would run it
flow_setting() {
    echo 'print-%: ; @echo $($*)' | make -s --no-print-directory -f flow/flow.mk -f - "print-$1"
}
if [[ ! -f $placed ]]; then
    echo "stitch: placed database $placed is missing (make place)" >&2
    exit 1
fi
mkdir -p "$folder"
settings=()
for name in DESIGN_TOP CORE_MODULE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS CORNERS FLOW_SDC PLATFORM_DIR; do
    settings+=("$name=$(flow_setting "$name")")
done

# Stitch
echo "stitch: $placed to $folder/kerikeri_chip.odb on $threads threads, log in $folder/stitch.log"
start=$(date +%s)
if ! env "${settings[@]}" NUM_CORES="$threads" STAGE_DIR="$folder" PLACED_DB="$placed" \
        SCAN_DB="$folder/kerikeri_chip.odb" SCAN_MAP="$folder/chains.tsv" \
        openroad -no_init -no_splash -exit -threads "$threads" flow/scan_chains.tcl > "$folder/stitch.log" 2>&1; then
    tail -n 20 "$folder/stitch.log" >&2
    echo "stitch: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
grep "^scan chains:" "$folder/stitch.log"
echo "stitch: done in $(( $(date +%s) - start )) s"
