#!/bin/bash
# Four-state simulation of the chip outputs
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=build/bench/fourstate
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $BUILD

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
    echo "fourstate: Icarus Verilog is not on PATH" >&2
    exit 1
fi
FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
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

# Compile
echo "== compiling the chip with Icarus"
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL -Irtl -s fourstate_tb -o $BUILD/fourstate.vvp \
        tests/fourstate/fourstate_tb.sv $FILES "${MODELS[@]}" >$BUILD/compile.log 2>&1; then
    cat $BUILD/compile.log | head -30
    echo "fourstate: compile failed" >&2
    exit 1
fi

# Run with the reset, which must pass
echo "== run with reset"
timeout 900 vvp -n $BUILD/fourstate.vvp | tee $BUILD/reset.log
if ! grep -q "^FOURSTATE PASS" $BUILD/reset.log; then
    echo "fourstate: unknown outputs after reset"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run without the reset, which must fail, so the check is seen to catch unknowns
echo "== run without reset (must fail)"
timeout 900 vvp -n $BUILD/fourstate.vvp +skip_reset | tee $BUILD/no_reset.log
if ! grep -q "^FOURSTATE FAIL" $BUILD/no_reset.log; then
    echo "fourstate: the run without reset did not fail, so the check sees nothing"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
