#!/bin/bash
# ties the test enable of the first clock gate low in a copy of the
# partition's netlist, so that its flops stop in shift although every chain
# traces whole; the scan shift check must refuse it in simulation
set -uo pipefail
netlist=build/bwm_quadrant/eco.v
out=build/scan/cases/scan_shift_gate_held
mkdir -p "$out"
python3 - "$netlist" "$out/held.v" <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
gate = re.search(r"ICGx\d_ASAP7_75t_\w+ ([^;]*?)\.SE\(([^)]*)\)", text)
if not gate:
    sys.exit("no clock gate in " + sys.argv[1])
text = text[:gate.start(2)] + "1'b0" + text[gate.end(2):]
open(sys.argv[2], "w").write(text)
print("test enable of", gate.group(1).split()[0], "tied low")
PYTHON
if tools/scan_shift.sh bwm_quadrant "$out/held.v" "$out/run"; then
    echo "scan_shift_gate_held FAIL: a clock gate held off in shift passed"
    exit 1
fi
echo "scan_shift_gate_held PASS: refused as it should be"
