#!/bin/bash
set -uo pipefail
level=$1
netlist=$2
out=$3
shift 3
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
seed=${SEED:-1}

fail() {
    echo "scan_shift_$level fail: $*"
    exit 1
}

# inputs
for input in "$netlist" "$@" tb/scan/scan_shift_tb.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -f "$input" ] || fail "$input is missing"
done
rm -rf "$out"
mkdir -p "$out"

# chains
partitions=()
for partition in "$@"; do
    partitions+=(--partition "$partition")
done
python3 scripts/scan_chains.py "$netlist" --top "$level" "${partitions[@]}" --out "$out" > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
[ $status -eq 0 ] || fail "trace (exit $status)"

# file list
# dff.v is left out because it defines the kit's DFFHQN cells a second time.
{
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
        echo "$cells/asap7sc7p5t_$group.v"
    done
    echo "$cells/empty.v"
    ls models/*.sv
    echo "$out/netlist.v"
    echo tb/scan/scan_shift_tb.sv
} > "$out/files.f"

# shift
start=$SECONDS
timeout 900 poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify \
    --threads 4 --build-threads 4 --seed "$seed" +seed="$seed" \
    +incdir+"$out" -DSCAN_DUT="$level" > "$out/shift.log" 2>&1
status=$?
grep -E '^(scan_|chain )' "$out/shift.log"
echo "scan_shift_seconds $((SECONDS - start))"
[ $status -ne 124 ] || fail "time-out after 900 s"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/shift.log"
grep -q '^SCAN SHIFT PASS' "$out/shift.log" || fail "no verdict in $out/shift.log"
echo "scan_shift_$level pass"
