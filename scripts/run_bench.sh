#!/bin/bash
# Chip testbench runner
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build/bench
THREADS=${THREADS:-4}
SEED=${SEED:-7}
LIMIT_SECONDS=40
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

# Read the design description
read_design() {
    python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
key = sys.argv[1]
if key == "files":
    print(" ".join(design["files"] + bench["files"]))
elif key == "inc":
    print(" ".join("-I" + path for path in design["inc"] + bench["inc"]))
elif key == "top":
    print(bench["top"])
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "plusargs":
    for entry in bench["plusargs"]:
        print(entry)
EOF
}

for tool in verilator python3; do
    if ! command -v $tool >/dev/null; then
        echo "run_bench: $tool is not on PATH" >&2
        exit 1
    fi
done
if [ ! -d "$KIT" ]; then
    echo "run_bench: kit models not found under $KIT" >&2
    exit 1
fi

FILES=$(read_design files) || exit 1
INCLUDES=$(read_design inc) || exit 1
TOP=$(read_design top) || exit 1
PERIOD=$(read_design period) || exit 1
if [ $# -gt 0 ]; then
    RUNS=("$@")
else
    mapfile -t RUNS < <(read_design plusargs)
fi
for file in $FILES; do
    if [ ! -f "$file" ]; then
        echo "run_bench: missing source $file" >&2
        exit 1
    fi
done

# Kit models for the I/O cells, SRAMs and standard cells
MODELS=(
    "$KIT/sg13g2_io/verilog/sg13g2_io.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# Build
echo "== building $TOP with Verilator ($THREADS jobs)"
mkdir -p $BUILD
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
        -DFUNCTIONAL --x-assign unique --x-initial unique \
        --top-module "$TOP" $INCLUDES $FILES "${MODELS[@]}" \
        -Mdir $BUILD/obj --build-jobs "$THREADS" -j "$THREADS" >$BUILD/build.log 2>&1; then
    grep -E "%Error" $BUILD/build.log | head -20
    echo "run_bench: build failed, see $BUILD/build.log" >&2
    exit 1
fi
echo "   built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Read the runs that the open list names, as sign-off does
declare -A PENDING
PENDING_FILE=signoff/pending
[ -f tb/pending ] && PENDING_FILE=tb/pending
if [ -f $PENDING_FILE ]; then
    while read -r key reason; do
        case "$key" in
            *:bench:run/*) PENDING["${key#*:bench:run/}"]="$reason" ;;
        esac
    done < $PENDING_FILE
fi

# Run each entry from the repository root, with the first clock's period last as sign-off adds it
passed=0
failed=0
open=0
total=0
for entry in "${RUNS[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$BUILD/$(echo "$name" | tr '=,' '__').log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    $BUILD/obj/V$TOP $entry +period_ns=$PERIOD +verilator+rand+reset+2 +verilator+seed+$SEED >"$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
    fi

    # A listed run stays open while it fails, and its row must go once it passes
    if [ -n "${PENDING[$name]+listed}" ]; then
        if [ $verdict = FAIL ]; then
            verdict=OPEN
        else
            verdict=FAIL
            echo "   $name passes but $PENDING_FILE lists it: remove the row"
        fi
    fi
    case $verdict in
        PASS) passed=$((passed + 1)) ;;
        OPEN) open=$((open + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
    esac
    printf '   %-22s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
    if [ $verdict != PASS ]; then
        grep -E "BENCH FAIL|%Error|Assertion" "$log" | head -8 | sed 's/^/      /'
    fi
    if [ $verdict = OPEN ]; then
        echo "      open in $PENDING_FILE: ${PENDING[$name]}"
    fi
done

printf '   all runs together %.1f s (limit %d s)\n' "$total" $LIMIT_SECONDS
if [ "$(echo "$total > $LIMIT_SECONDS" | bc)" = 1 ]; then
    echo "   the runs together exceed the limit"
    failed=$((failed + 1))
fi
if [ $open -gt 0 ]; then
    echo "   open in $PENDING_FILE: $open"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
