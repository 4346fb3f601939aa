#!/bin/bash
# the partition's sign-off report with another layout's DEF sum, as if
# sign-off had timed a different layout, so the comparison must refuse it
# (exit 1)
set -uo pipefail
out=build/cases/handoff_compare_other_layout
rm -rf "$out"
mkdir -p "$out/signoff/bwm_quadrant" "$out/timing/bwm_quadrant"
sed -E 's|("[^"]*/bwm_quadrant/final.def": ")[0-9a-f]+|\1'"$(printf '0%.0s' {1..64})"'|' \
    build/signoff/bwm_quadrant/report.json > "$out/signoff/bwm_quadrant/report.json"
if cmp -s build/signoff/bwm_quadrant/report.json "$out/signoff/bwm_quadrant/report.json"; then
    echo "handoff_compare_other_layout FAIL: no DEF sum to change"
    exit 1
fi
printf 'bwm_quadrant\tfunc\tss_aged\t4.2\t24.0\t0\n' > "$out/timing/bwm_quadrant/func_ss_aged.tsv"
tclsh scripts/handoff_compare.tcl build/handoff "$out/signoff" "$out/timing"
status=$?
if [ $status -ne 1 ]; then
    echo "handoff_compare_other_layout FAIL: exit $status, not 1"
    exit 1
fi
echo "handoff_compare_other_layout PASS: refused as it should be"
