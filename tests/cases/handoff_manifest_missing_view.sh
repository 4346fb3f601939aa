#!/bin/bash
# a hand-off list that also names a TT fresh view of the partition, which
# the hand-off does not hold, so the manifest step must refuse it (exit 1)
set -uo pipefail
out=build/handoff/cases/handoff_manifest_missing_view
rm -rf "$out"
mkdir -p "$out"
cp flow/handoff.tsv "$out/handoff.tsv"
printf 'bwm_quadrant/bwm_quadrant_tt_fresh.lib\ttiming model at TT fresh\n' >> "$out/handoff.tsv"
tclsh scripts/handoff_manifest.tcl "$out/handoff.tsv" build/handoff "$out/manifest.tsv"
status=$?
rm -rf build/handoff/cases
if [ $status -ne 1 ]; then
    echo "handoff_manifest_missing_view FAIL: exit $status, not 1"
    exit 1
fi
echo "handoff_manifest_missing_view PASS: refused as it should be"
