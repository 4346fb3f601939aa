#!/bin/bash
# a copy of the clock and reset unit without the divider clear at the end
# of a core reset, so axi_aclk never gets a known phase, which the
# four-state reset run of the top must refuse
set -uo pipefail
out=build/reset/cases/aclk_no_release_clear
rm -rf "$out"
mkdir -p "$out"

python3 - rtl/bwm_clock_reset.sv "$out/bwm_clock_reset.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
clear = "assign divider_clear = (~core_sync_n & ~core_reset_seen) | (core_sync_n & core_reset_q);"
if clear not in text:
    sys.exit("the divider clear was not found")
open(sys.argv[2], "w").write(text.replace(clear, "assign divider_clear = ~core_sync_n & ~core_reset_seen;"))
PYTHON
[ $? -eq 0 ] || { echo "reset_x_aclk_no_release_clear FAIL: no bad copy made"; exit 1; }

tools/four_state.sh designs/levin_bwm.json "$out/run" "$out/bwm_clock_reset.sv" > "$out/check.log" 2>&1
status=$?
cat "$out/check.log"
if [ $status -eq 0 ]; then
    echo "reset_x_aclk_no_release_clear FAIL: a divider without the release clear passed"
    exit 1
fi
if [ $status -ne 1 ] || ! grep -q "^reset_x unknown axi_aclk " "$out/check.log"; then
    echo "reset_x_aclk_no_release_clear FAIL: the run failed (exit $status), but not on an unknown axi_aclk"
    exit 1
fi
cycle=$(awk '$2 == "unknown" && $3 == "axi_aclk" {print $8; exit}' "$out/check.log")
echo "reset_x_aclk_no_release_clear PASS: refused with axi_aclk unknown at cycle $cycle"
