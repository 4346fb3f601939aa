#!/bin/bash
set -euo pipefail
level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
out=$4
# the level's description, unless another is given (a patched release)
design=${5:-designs/$level.json}
root=$(pwd -P)
kit=$root/build/kit/lib

rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# black boxes, SRAMs and partitions
boxes=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$design")
files=$(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
libraries=$(ls "$kit"/SS/*.lib)
for box in $boxes; do
    if [ -f "$kit/$box.lib" ]; then
        libraries="$libraries $kit/$box.lib"
    fi
done

# reference
# The scan outputs are left out, because only the layout drives them.
box_options=""
for box in $boxes; do
    box_options="$box_options --blackbox $box"
done
library_options=""
for library in $libraries; do
    library_options="$library_options --lib $library"
done
gatesyn ref --top "$level" $library_options $box_options --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" $files > "$out/ref.log" 2>&1

# the netlist with scan_out made an inner wire
python3 - "$netlist" "$out/in/net.v" "$level" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
top = sys.argv[3]
start = re.search(r"module\s+" + top + r"\s*\(", text).start()
end = text.index("endmodule", start)
body = text[start:end]
header_end = body.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", body[:header_end])
rest = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body[header_end:])
open(sys.argv[2], "w").write(text[:start] + header + rest + text[end:])
PYTHON

# job
quoted=$(for library in $libraries; do printf "'%s'," "$library"; done)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%,}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
hints: ['$stages']
constants: {scan_en: 0, scan_mode: 0}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# proof
cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep "Verdict" run.log || tail -5 run.log
echo "equivalence_$level $([ $status -eq 0 ] && echo pass || echo fail) (exit $status)"
exit $status
