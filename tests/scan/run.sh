#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

folder=${SCAN_DIR:-build/scan}
netlist=${SCAN_NETLIST:-$folder/kerikeri_chip.v}
chain_map=${SCAN_MAP:-$folder/chains.tsv}
sim=$folder/sim
# Delay of one kit delay cell, in the stagger lines and in the hold repair, near the slow corner's 0.56 to 0.61 ns.
# Group 3 then samples more than half a period after the heads launch, as it does there, and only the delay cells
# that the tree stage and the second ECO round put after the heads of chains 6 and 7 keep their bits for the next edge.
stagger_cell_delay=${STAGGER_CELL_DELAY:-0.6}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# Check the tools and inputs
for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "scan shift: FAIL $tool is not installed" >&2; exit 1; }
done
if [[ ! -f $netlist || ! -f $chain_map ]]; then
    echo "scan shift: no stitched netlist, stitching first"
    tests/scan/stitch.sh
fi
for input in "$netlist" "$chain_map" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$pads"; do
    [[ -f $input ]] || { echo "scan shift: FAIL $input is missing" >&2; exit 1; }
done
mkdir -p "$sim"

# Copy the kit's cell models with a clock-to-output delay on every flop and latch, since with zero delays the
# flops behind a clock gate or buffer sample their neighbours' new bits. The delay cells get their own delay.
awk -v delay="$stagger_cell_delay" '
    /^module / { module = $2 }
    /^\tbuf \(Q, int_fwire_IQ\);/ { sub(/buf \(/, "buf #(0.1) (") }
    /^\tbuf \(Q_N, int_fwire_IQN\);/ { sub(/buf \(/, "buf #(0.1) (") }
    module ~ /^sg13g2_dlygate/ && /^\tbuf \(X, A\);/ { sub(/buf \(/, "buf #(" delay ") (") }
    { print }
' "$cells/sg13g2_stdcell.v" > "$sim/sg13g2_stdcell.v"
cp "$cells/sg13g2_udp.v" "$pads" "$sim/"
delayed=$(grep -c "buf #(0.1) (Q," "$sim/sg13g2_stdcell.v")
echo "scan shift: cell models with a Q delay on $delayed cells, $stagger_cell_delay ns a stagger delay cell"
[[ $delayed -gt 0 ]] || { echo "scan shift: FAIL no flop model took the Q delay" >&2; exit 1; }

# Read the chain lengths from the map. The head takes the tester's bit on the falling edge of the cycle that drives
# it, so a chain shifts through every row but its head.
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(awk -F'\t' -v chain=$chain '
        NR > 1 && $1 == chain && !($3 == 0 && $4 == "falling") { count++ }
        END { print count + 0 }' "$chain_map")
    [[ $length -gt 0 ]] || { echo "scan shift: FAIL chain $chain is empty in $chain_map" >&2; exit 1; }
    lengths+=("+chain_length_$chain=$length")
done

# Compile
echo "scan shift: compiling $netlist"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$sim/scan_shift.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.sv tests/scan/memory_models.v \
    "$sim/sg13g2_udp.v" "$sim/sg13g2_stdcell.v" "$sim/sg13g2_io.v" "$netlist" > "$sim/compile.log" 2>&1 \
    || { tail -n 20 "$sim/compile.log" >&2; echo "scan shift: FAIL compile" >&2; exit 1; }
echo "scan shift: compiled in $(( $(date +%s) - start )) s"

# Run one case and keep its log
simulate() {
    local name=$1
    shift
    local begin
    begin=$(date +%s)
    echo "scan shift: run $name"
    vvp -n "$sim/scan_shift.vvp" "${lengths[@]}" "$@" 2>&1 | tee "$sim/$name.log" | grep "^scan shift:" || true
    echo "scan shift: run $name took $(( $(date +%s) - begin )) s"
    grep -q "^scan shift: PASS" "$sim/$name.log"
}

# Shift a random pattern through every chain, then show that a capture edge in the middle of the shift, a wrong
# length and a wrong level of spi_miso are each caught
failed=""
simulate shift || failed="$failed shift"
shortest=$(printf '%s\n' "${lengths[@]}" | sed 's/.*=//' | sort -n | head -n 1)
if simulate scan_en_low "+scan_en_low=$(( shortest + 20 ))" +stop_errors=5; then
    failed="$failed scan_en_low-passed"
fi
if simulate length_offset +length_offset=1 +stop_errors=5; then
    failed="$failed length_offset-passed"
fi
if simulate miso_level +miso_level=1 +stop_errors=5; then
    failed="$failed miso_level-passed"
fi
if [[ -n $failed ]]; then
    echo "scan shift: FAIL:$failed"
    exit 1
fi
echo "scan shift: PASS, and the three faulty runs fail as they must"
