#!/usr/bin/env python3
"""Power of one level by unit, from the sign-off command's power run.

usage: power_breakdown.py LEVEL SIGNOFF_DIR NETLIST LIMITS [BLOCK=SIGNOFF_DIR ...]

Named cells go to the unit of their hierarchy.  Synthesis leaves the
combinational and repair cells without one, so each goes to the unit of the
first named cells that it drives.  The macros' stated power (LIMITS) is
added by the sign-off command to every macro and is listed on its own, and
each hardened block counts with the power of its own run.
"""
import collections
import csv
import json
import re
import sys
import tomllib

level, signoff_dir, netlist_path, limits_path = sys.argv[1:5]
blocks = dict(argument.split("=", 1) for argument in sys.argv[5:])

report = json.load(open(f"{signoff_dir}/report.json"))
figures = report["figures"]
if "power_mw" not in figures:
    sys.exit(f"no power_mw in {signoff_dir}/report.json")
rows = list(csv.DictReader(open(f"{signoff_dir}/power/instances.tsv"), delimiter="\t"))
if not rows:
    sys.exit("empty power/instances.tsv")
limits = tomllib.load(open(limits_path, "rb"))
stated_mw = limits.get("power", {}).get("macro_mw", {})

SRAMS = {
    "fakeregfile_128x64": "SRAM bucket banks (fakeregfile_128x64)",
    "fakeregfile_64x64": "SRAM lane tables (fakeregfile_64x64)",
    "fakeram_256x128": "SRAM capacity vectors (fakeram_256x128)",
    "fakeram_256x64": "SRAM group rates (fakeram_256x64)",
}
CLOCK = "clock network (tree, SRAM clock buffers, clock gates)"
OTHER = "port and repair buffers with no named load"
PARTITIONS = "partitions (each from its own run)"


def unit_of(name, cell):
    if cell in SRAMS:
        return SRAMS[cell]
    if cell == "bwm_quadrant":
        return PARTITIONS
    if cell.startswith("ICG") or name.startswith(("clkbuf", "clkload")) or "_clock_delay" in name \
            or re.search(r"_u_sram_[rw]?clk\d*$", name):
        return CLOCK
    return logic_unit(name)


# the unit whose logic feeds a named cell, macros and clock gates included
def logic_unit(name):
    if "/" not in name:
        return None
    path = name.split("/")
    head = path[0].split(".")[-1]
    if re.fullmatch(r"u_lane\d", head):
        return "tagger" if path[1].startswith("u_tagger") else "lane pipeline (bucket loop, refill, match, age flags)"
    if head == "u_throttle":
        return "throttle array"
    if head == "u_recompute":
        return "recompute engine"
    if head in ("u_axi_slave", "u_core_registers"):
        return "AXI slave and registers"
    if head == "u_link_status":
        return "sublink status"
    if head.startswith(("u_broadcast", "u_edge_stage", "u_channel_stage", "u_balance_stage", "u_return_")):
        return "broadcast and read-back transport"
    if head in ("u_config",):
        return "broadcast input and configuration"
    return "time base, reset, initialisation and error collection"


# netlist connectivity: net -> sink instances, instance -> output nets
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out", "rd_out"}
sinks = collections.defaultdict(list)
outputs = collections.defaultdict(list)
text = open(netlist_path).read()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cell, inst, body = match.groups()
    if cell in ("module", "input", "output", "wire"):
        continue
    inst = inst.lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        if not net or net.startswith("{"):
            continue
        net = net.lstrip("\\").strip()
        if pin in OUTPUT_PINS:
            outputs[inst].append(net)
        else:
            sinks[net].append(inst)
if not outputs:
    sys.exit(f"no instances read from {netlist_path}")

cells = {row["instance"]: row["cell"] for row in rows}
named = {name: unit_of(name, cell) for name, cell in cells.items()}
feeds = {name: (CLOCK if named[name] == CLOCK and "/" not in name else logic_unit(name)) for name in cells}


def driven_unit(inst):
    seen = {inst}
    frontier = [inst]
    for _ in range(60):
        found = collections.Counter()
        following = []
        for current in frontier:
            for net in outputs.get(current, []):
                for load in sinks.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = feeds.get(load)
                    if unit is not None:
                        found[unit] += 1
                    else:
                        following.append(load)
        if found:
            return found.most_common(1)[0][0]
        if not following:
            return OTHER
        frontier = following
    return OTHER


power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
unknown = 0
for row in rows:
    name = row["instance"]
    values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
    if values[3] == 0.0:
        continue
    unit = named[name]
    if unit is None:
        if name not in outputs:
            unknown += 1
        unit = driven_unit(name)
    entry = power[unit]
    for index in range(4):
        entry[index] += values[index]
    entry[4] += 1
if unknown > len(rows) // 100:
    sys.exit(f"{unknown} powered instances are missing from {netlist_path}")

# stated macro power, added by the sign-off command
macro_counts = collections.Counter(row["cell"] for row in rows if row["cell"] in stated_mw)
stated_total = sum(stated_mw[cell] * count for cell, count in macro_counts.items())
block_counts = collections.Counter(row["cell"] for row in rows if row["cell"] in blocks)
block_mw = {}
for block, count in block_counts.items():
    block_figures = json.load(open(f"{blocks[block]}/report.json"))["figures"]
    block_mw[block] = block_figures["power_mw"]
    entry = power[PARTITIONS]
    entry[3] += count * block_mw[block]
    entry[4] += count
listed = sum(entry[3] for entry in power.values())
gap = figures["power_mw"] - listed - stated_total
if abs(gap) > 0.05:
    sys.exit(f"units sum to {listed + stated_total:.2f} mW against power_mw {figures['power_mw']:.2f}")

print(f"{level}: power_mw {figures['power_mw']:.1f}")
print("figures: " + ", ".join(f"{key} {figures[key]:.1f}" for key in (
    "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw", "macro_power_mw") if key in figures))
print()
header = ("unit", "cells", "internal", "switching", "leakage", "total mW", "share")
table = [header]
for unit, entry in sorted(power.items(), key=lambda item: -item[1][3]):
    table.append((unit, str(entry[4]), *(f"{value:.2f}" for value in entry[:4]),
                  f"{100 * entry[3] / figures['power_mw']:.1f}%"))
for cell, count in sorted(macro_counts.items()):
    value = stated_mw[cell] * count
    table.append((f"stated macro power, {count} x {cell} at {stated_mw[cell]} mW", str(count), "", "", "", f"{value:.2f}",
                  f"{100 * value / figures['power_mw']:.1f}%"))
table.append(("total", "", "", "", "", f"{figures['power_mw']:.2f}", "100.0%"))
widths = [max(len(line[column]) for line in table) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
for number, line in enumerate(table):
    print("  ".join(value.ljust(widths[column]) for column, value in enumerate(line)).rstrip())
    if number == 0 or number == len(table) - 2:
        print(rule)
print(rule)
