#!/bin/bash
# a copy of the clock and reset unit whose divider is held through the
# whole core reset, like the stopped clock of design review R6, so axi_aclk
# stops in every reset; the power-up and second-reset runs of the top must
# both refuse it
set -uo pipefail
out=build/reset/cases/aclk_held_in_reset
rm -rf "$out"
mkdir -p "$out"

python3 - rtl/bwm_clock_reset.sv "$out/bwm_clock_reset.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
clear = "assign divider_clear = (~core_sync_n & ~core_reset_seen) | (core_sync_n & core_reset_q);"
if clear not in text:
    sys.exit("the divider clear was not found")
open(sys.argv[2], "w").write(text.replace(clear, "assign divider_clear = ~core_sync_n;"))
PYTHON
[ $? -eq 0 ] || { echo "reset_x_aclk_held_in_reset FAIL: no bad copy made"; exit 1; }

for reset_case in power_up second_reset; do
    tools/four_state.sh -c $reset_case designs/levin_bwm.json "$out/$reset_case" "$out/bwm_clock_reset.sv" \
        > "$out/$reset_case.log" 2>&1
    status=$?
    grep -E "^reset_x axi_aclk|^reset_axi_aclk_periods|RESET X|^four_state" "$out/$reset_case.log"
    if [ $status -ne 1 ] || ! grep -q "^reset_x axi_aclk stopped" "$out/$reset_case.log"; then
        echo "reset_x_aclk_held_in_reset FAIL: $reset_case ended in exit $status without a stopped axi_aclk"
        exit 1
    fi
done
echo "reset_x_aclk_held_in_reset PASS: both runs refused a divider held in reset"
