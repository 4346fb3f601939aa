#!/bin/bash
# swaps the scan inputs of the first two scan flops in a copy of the
# partition's netlist, which the scan shift check must refuse
set -uo pipefail
netlist=build/bwm_quadrant/eco.v
out=build/scan/cases/scan_shift_broken_chain
mkdir -p "$out"
python3 - "$netlist" "$out/broken.v" <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
pins = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SI\(([^)]*)\)", text))[:2]
if len(pins) < 2:
    sys.exit("fewer than two scan flops in " + sys.argv[1])
first, second = pins
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(sys.argv[2], "w").write(text)
print("swapped SI nets", first.group(1), "and", second.group(1))
PYTHON
if tools/scan_shift.sh bwm_quadrant "$out/broken.v" "$out/run"; then
    echo "scan_shift_broken_chain FAIL: a broken chain passed"
    exit 1
fi
echo "scan_shift_broken_chain PASS: refused as it should be"
