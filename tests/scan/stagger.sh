#!/usr/bin/env bash
# Stagger figure of the shift clock groups
set -uo pipefail
cd "$(dirname "$0")/../.."

folder=${SCAN_DIR:-build/scan}
database=${STAGGER_DB:-$folder/kerikeri_chip.odb}
chain_map=${SCAN_MAP:-$folder/chains.tsv}
report=${STAGGER_REPORT:-$folder/stagger.txt}
threads=${SCAN_THREADS:-4}
failed=""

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

# Hold the chain check to two faulty copies of the chain map: a flop of another group inside chain 2, and chain 0
# without its tail
for input in "$database" "$chain_map"; do
    [[ -f $input ]] || { echo "stagger: FAIL $input is missing (tests/scan/stitch.sh)"; exit 1; }
done
awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $1 == 2 && $3 == 5 { $2 = 3 } { print }' "$chain_map" > "$folder/chains_stray.tsv"
awk -F'\t' '$5 != "scan_tail_0"' "$chain_map" > "$folder/chains_tailless.tsv"
for case in stray tailless; do
    if python3 scripts/scan_groups.py "$folder/chains_$case.tsv" > "$folder/groups_$case.log" 2>&1; then
        echo "stagger: the chain map with a $case chain passed, so the chain check sees nothing"
        failed="$failed chains_$case"
    else
        echo "stagger: the chain map with a $case chain fails as it must: $(grep -m 1 FAIL "$folder/groups_$case.log")"
    fi
done

# Report the arrivals of the database's shift clock at the fast corner
flow_setting() {
    echo 'print-%: ; @echo $($*)' | make -s --no-print-directory -f flow/config.mk -f - "print-$1"
}
echo "stagger: clock arrivals of $database in shift mode at the fast corner, log in $folder/stagger.log"
start=$(date +%s)
if ! env FAST_LIBS="$(flow_setting FAST_LIBS)" PLATFORM_DIR="$(flow_setting PLATFORM_DIR)" NUM_CORES="$threads" \
        STAGGER_DB="$database" SCAN_MAP="$chain_map" STAGGER_REPORT="$report" \
        SHIFT_SDC=flow/constraints/shift.sdc STAGGER_SPEF="${STAGGER_SPEF:-}" \
        openroad -no_init -no_splash -exit -threads "$threads" scripts/report_stagger.tcl > "$folder/stagger.log" 2>&1; then
    tail -n 20 "$folder/stagger.log"
    echo "stagger: FAIL the report did not run"
    exit 1
fi
echo "stagger: reported in $(( $(date +%s) - start )) s"

# Judge it
python3 scripts/check_stagger.py "$report" || failed="$failed $(basename "$report")"
if [[ -n $failed ]]; then
    echo "stagger: FAIL:$failed"
    exit 1
fi
echo "stagger: PASS"
