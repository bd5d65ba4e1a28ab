#!/usr/bin/env bash
# Stagger figure of the shift clock groups
set -uo pipefail
cd "$(dirname "$0")/../.."

folder=${SCAN_DIR:-build/scan}
database=${STAGGER_DB:-$folder/kerikeri_chip.odb}
chain_map=${SCAN_MAP:-$folder/chains.tsv}
threads=${SCAN_THREADS:-4}
failed=""
mkdir -p "$folder"

# Hold the checker to the made-up reports first: two must fail and one must pass
for case in close_groups unreadable; do
    if python3 scripts/check_stagger.py "tests/cases/stagger/$case.txt" > "$folder/check_$case.log" 2>&1; then
        echo "stagger: the made-up report $case passed, so the check sees nothing"
        failed="$failed $case"
    else
        echo "stagger: the made-up report $case fails as it must: $(grep -m 1 FAIL "$folder/check_$case.log")"
    fi
done
if ! python3 scripts/check_stagger.py tests/cases/stagger/spaced_groups.txt > "$folder/check_spaced_groups.log" 2>&1; then
    echo "stagger: the made-up report spaced_groups failed"
    failed="$failed spaced_groups"
fi

# Hold the order check to a copy of the chain map without the tail of chain 0
for input in "$database" "$chain_map"; do
    [[ -f $input ]] || { echo "stagger: FAIL $input is missing (tests/scan/stitch.sh)"; exit 1; }
done
awk -F'\t' '$5 != "scan_tail_0"' "$chain_map" > "$folder/chains_tailless.tsv"
if python3 scripts/scan_groups.py "$folder/chains_tailless.tsv" > "$folder/groups_tailless.log" 2>&1; then
    echo "stagger: the chain map without a tail passed, so the order check sees nothing"
    failed="$failed chains_tailless"
else
    echo "stagger: the chain map without a tail fails as it must: $(grep -m 1 FAIL "$folder/groups_tailless.log")"
fi

# Trace and time every flop of the database in shift mode, at each corner
flow_setting() {
    echo 'print-%: ; @echo $($*)' | make -s --no-print-directory -f flow/config.mk -f - "print-$1"
}
# Extracted parasitics, where STAGGER_SPEF names them, with @corner@ standing for the corner's name
corner_spef() {
    local spef=${STAGGER_SPEF:-}
    echo "${spef//@corner@/$1}"
}
for corner in fast slow; do
    libraries=$(flow_setting "${corner^^}_LIBS")
    echo "stagger: clock arrivals of $database in shift mode at the $corner corner, log in $folder/stagger_$corner.log"
    start=$(date +%s)
    if ! env STAGGER_CORNER=$corner STAGGER_LIBS="$libraries" PLATFORM_DIR="$(flow_setting PLATFORM_DIR)" \
            NUM_CORES="$threads" STAGGER_DB="$database" SHIFT_SDC=flow/constraints/shift.sdc \
            STAGGER_SPEF="$(corner_spef "$corner")" STAGGER_REPORT="$folder/stagger_$corner.txt" \
            STAGGER_FLOPS="$folder/stagger_${corner}_flops.tsv" \
            openroad -no_init -no_splash -exit -threads "$threads" scripts/report_stagger.tcl \
            > "$folder/stagger_$corner.log" 2>&1; then
        tail -n 20 "$folder/stagger_$corner.log"
        echo "stagger: FAIL the report at the $corner corner did not run"
        exit 1
    fi
    echo "stagger: reported in $(( $(date +%s) - start )) s"
done

# Hold the chain check to two faulty inputs: the map with a flop of chain 2 and one of chain 6 swapped and their group
# column left as it was, and a flop table in which a group 1 flop's clock arrives before its delay line
awk -F'\t' 'BEGIN { OFS = "\t" }
    NR == FNR { if ($1 == 2 && $3 == 100) first = $5; if ($1 == 6 && $3 == 100) second = $5; next }
    FNR > 1 && $1 == 2 && $3 == 100 { $5 = second }
    FNR > 1 && $1 == 6 && $3 == 100 { $5 = first }
    { print }' "$chain_map" "$chain_map" > "$folder/chains_swapped.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } !done && $2 == 1 { $4 = "0.100"; done = 1 } { print }' \
    "$folder/stagger_fast_flops.tsv" > "$folder/stagger_mistimed_flops.tsv"
expect_failure() {
    local name=$1 map=$2 flops=$3
    if python3 scripts/check_stagger.py "$folder/stagger_fast.txt" --map "$map" --flops "$flops" \
            > "$folder/check_$name.log" 2>&1; then
        echo "stagger: the $name case passed, so the chain check sees nothing"
        failed="$failed $name"
    else
        echo "stagger: the $name case fails as it must: $(grep -m 1 FAIL "$folder/check_$name.log")"
    fi
}
expect_failure swapped "$folder/chains_swapped.tsv" "$folder/stagger_fast_flops.tsv"
expect_failure mistimed "$chain_map" "$folder/stagger_mistimed_flops.tsv"

# Judge both corners, each with the chains against its own flop table
for corner in fast slow; do
    echo "stagger: judging the $corner corner"
    python3 scripts/check_stagger.py "$folder/stagger_$corner.txt" --map "$chain_map" \
        --flops "$folder/stagger_${corner}_flops.tsv" || failed="$failed stagger_$corner"
done
if [[ -n $failed ]]; then
    echo "stagger: FAIL:$failed"
    exit 1
fi
echo "stagger: PASS"
