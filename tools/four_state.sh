#!/bin/bash
set -uo pipefail
reset_case=power_up
while getopts c: option; do
    case $option in
        c) reset_case=$OPTARG ;;
        *) echo "four_state fail: the only option is -c CASE"; exit 2 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -lt 2 ]; then
    echo "four_state fail: a design description and an output folder are needed"
    exit 2
fi

# a level name stands for its description under designs/
case $1 in
    *.json) design=$1 ;;
    *) design=designs/$1.json ;;
esac
name=$(basename "$design" .json)
out=$2
shift 2
label="four_state $name $reset_case"
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# inputs
for input in "$design" "$cells" tb/reset/reset_x_tb.sv tb/reset/gated_clock_check.sv "$@"; do
    if [ ! -f "$input" ]; then
        echo "$label fail: $input is missing"
        exit 2
    fi
done
rm -rf "$out"
mkdir -p "$out"

# file list
# Each extra file stands in for the RTL file of the same name.
top=$(python3 - "$design" "$out/files.f" "$@" <<'PYTHON'
import json
import os
import sys
design = json.load(open(sys.argv[1]))
stand_ins = {os.path.basename(path): path for path in sys.argv[3:]}
files = [stand_ins.pop(os.path.basename(path), path) for path in design["files"]]
if stand_ins:
    sys.exit("no RTL file to stand in for: " + " ".join(stand_ins.values()))
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("missing RTL: " + " ".join(missing))
files += ["models/%s.sv" % macro for macro in design["macros"] if os.path.isfile("models/%s.sv" % macro)]
files += ["tb/reset/reset_x_tb.sv", "tb/reset/gated_clock_check.sv"]
open(sys.argv[2], "w").write("\n".join(files) + "\n")
print(design["top"])
PYTHON
)
[ $? -eq 0 ] || { echo "$label fail: no file list"; exit 2; }

# run
options="--top reset_x_tb --seed 1 --threads 2 --build-threads 2 -nospecify -v $cells +reset_case=$reset_case"
case $top in
    bwm_quadrant) options="$options -D PARTITION" ;;
    levin_bwm) ;;
    *) echo "$label fail: the testbench has no level $top"; exit 2 ;;
esac
echo "poppy sim -f $out/files.f $options" > "$out/command"

limit=${FOUR_STATE_SECONDS:-900}
start=$(date +%s)
timeout "$limit" poppy sim -f "$out/files.f" $options > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^reset_|^RESET X" "$out/run.log"
echo "reset_seconds $seconds"
if [ $status -eq 0 ] && ! grep -q "^RESET X PASS $top $reset_case\$" "$out/run.log"; then
    status=1
fi

# every SRAM clock gate reports that its output was known from the release edge
gates=$(grep -c "^GATED CLOCK KNOWN " "$out/run.log")
echo "reset_gated_clocks_known $gates"
if [ $status -eq 0 ] && [ "$gates" -eq 0 ]; then
    echo "$label: no SRAM clock gate reported"
    status=2
fi
# Unknown outputs that the run measured give exit 1, and a run that could
# not finish gives exit 2.
if [ $status -ne 0 ]; then
    grep -m 10 -E "^ERROR|^FATAL|: error:|: fatal:" "$out/run.log"
    echo "$label fail (exit $status)"
    if grep -q "RESET X FAIL $top $reset_case:" "$out/run.log"; then
        exit 1
    fi
    exit 2
fi
echo "$label pass"
