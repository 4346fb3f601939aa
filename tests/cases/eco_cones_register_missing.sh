#!/bin/bash
# a change list that calls a register of the 1.0 layout new, so the cone
# step must refuse it rather than add a second copy (exit 1)
set -uo pipefail
out=build/eco/cases/eco_cones_register_missing
rm -rf "$out"
mkdir -p "$out"
cp eco/sublink_loss_registers.txt "$out/registers.txt"
printf 'u_link_status/link_event$_DFF_P_ new u_link_status/link_previous[0]$_DFF_P_\n' >> "$out/registers.txt"
python3 scripts/eco_cones.py build/levin_bwm_eco/synth.v build/levin_bwm/eco.v build/kit/lib \
    "$out/registers.txt" "$out/cones.tcl"
status=$?
rm -rf build/eco/cases
if [ $status -ne 1 ]; then
    echo "eco_cones_register_missing FAIL: exit $status, not 1"
    exit 1
fi
echo "eco_cones_register_missing PASS: refused as it should be"
