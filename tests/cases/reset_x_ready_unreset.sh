#!/bin/bash
# a copy of the partition's initializer whose ready register has lost its
# reset, so ing_ready stays unknown, which the four-state reset run must refuse
set -uo pipefail
out=build/reset/cases/ready_unreset
rm -rf "$out"
mkdir -p "$out"

python3 - rtl/bwm_mem_init.sv "$out/bwm_mem_init.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
reset = """    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
"""
if reset not in text:
    sys.exit("the ready register's reset was not found")
open(sys.argv[2], "w").write(text.replace(reset, "    ready <= ready_next;\n"))
PYTHON
[ $? -eq 0 ] || { echo "reset_x_ready_unreset FAIL: no bad copy made"; exit 1; }

tools/four_state.sh bwm_quadrant "$out/run" "$out/bwm_mem_init.sv" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
unknown=$(awk '$1 == "reset_unknown_outputs" {print $2}' "$out/check.log")
if [ $status -eq 0 ]; then
    echo "reset_x_ready_unreset FAIL: an unreset ready register passed"
    exit 1
fi
if [ -z "$unknown" ] || [ "$unknown" -eq 0 ] || ! grep -q "unknown ing_ready" "$out/check.log"; then
    echo "reset_x_ready_unreset FAIL: the run failed, but not on an unknown ing_ready"
    exit 1
fi
echo "reset_x_ready_unreset PASS: refused with $unknown unknown control bits"
