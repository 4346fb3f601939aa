#!/bin/bash
# a copy of the SRAM clock gate wrapper whose enable passes through a
# register that no reset reaches, so every SRAM clock stays unknown after
# the release edge, which the four-state reset run must refuse
set -uo pipefail
out=build/reset/cases/gate_enable_unknown
rm -rf "$out"
mkdir -p "$out"

python3 - rtl/bwm_macro_clock_gate.sv "$out/bwm_macro_clock_gate.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
enable = "    .ENA(enable),\n"
if enable not in text:
    sys.exit("the gate's enable pin was not found")
held = """  logic held_enable;

  always_ff @(posedge clk) begin
    held_enable <= held_enable;
  end

"""
text = text.replace(enable, "    .ENA(held_enable),\n")
text = text.replace("  ICGx8DC_ASAP7_75t_R u_cell (", held + "  ICGx8DC_ASAP7_75t_R u_cell (")
open(sys.argv[2], "w").write(text)
PYTHON
[ $? -eq 0 ] || { echo "reset_x_gate_enable_unknown FAIL: no bad copy made"; exit 1; }

tools/four_state.sh bwm_quadrant "$out/run" "$out/bwm_macro_clock_gate.sv" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -eq 0 ]; then
    echo "reset_x_gate_enable_unknown FAIL: an SRAM clock gate with an unknown enable passed"
    exit 1
fi
if ! grep -q "gated clock .* unknown" "$out/run/run.log"; then
    echo "reset_x_gate_enable_unknown FAIL: the run failed, but not on an unknown gated clock"
    exit 1
fi
echo "reset_x_gate_enable_unknown PASS: refused with $(grep -c 'RESET X gated clock' "$out/run/run.log") unknown gated clocks"
