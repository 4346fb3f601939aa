#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches.

usage: eco_cones.py NEW_NETLIST OLD_NETLIST LIBERTY_DIR REGISTERS OUT

NEW_NETLIST is the synthesized netlist of the changed RTL and OLD_NETLIST
the final netlist of the layout to be changed.  REGISTERS lists one
register a line: its name in the new netlist, then either "new" and the
register whose clock, scan enable and place it shares, or "changed".
OUT is a Tcl file (generated, not committed) that the ECO stage sources.
"""

import collections
import glob
import re
import sys

new_path, old_path, liberty_dir, registers_path, out_path = sys.argv[1:6]


# output pins of every cell
output_pins = collections.defaultdict(set)
sequential = set()
for path in glob.glob(liberty_dir + "/**/*.lib", recursive=True):
    cell = None
    pin = None
    for line in open(path, errors="replace"):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(cell)
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            output_pins[cell].add(pin)


def parse(path):
    """Instances (name -> master, {pin: net}) and input ports of the first module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.index("endmodule")]
    inputs = set()
    widths = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[[^]]*\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if direction == "input":
                inputs.add(name)
            if width:
                widths[name] = width
    instances = {}
    statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
    for master, name, pins in statement.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            connections[pin] = net
        instances[name] = (master, connections)
    return instances, inputs


new_instances, new_inputs = parse(new_path)
old_instances, old_inputs = parse(old_path)

drivers = {}
for name, (master, connections) in new_instances.items():
    for pin, net in connections.items():
        if pin in output_pins.get(master, ()):
            drivers[net] = (name, pin)


def port_name(net):
    base = re.sub(r"\[\d+\]$", "", net)
    return net if base in new_inputs else None


# registers of the change
changes = []
for line in open(registers_path):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    changes.append(words)

# Old cells by function and input nets, so that a gate of a cone that the
# layout already holds, such as the inverter on a register's output, is
# taken from it and not added again.
def function(master):
    return re.sub(r"x(p)?\d+f?_ASAP7_75t_(R|L|SL)$", "", master)


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", function(master)) is not None


def input_key(master, nets):
    """Input nets of a gate, in an order that a symmetric gate ignores."""
    if re.match(r"(AND|OR|NAND|NOR|XOR|XNOR)\d+$", function(master)):
        return tuple(sorted(nets.values()))
    if re.match(r"(AO|OA|AOI|OAI)\d+$", function(master)):
        groups = collections.defaultdict(list)
        for pin, net in nets.items():
            groups[pin[0]].append(net)
        return tuple(sorted((len(group), tuple(sorted(group))) for group in groups.values()))
    return tuple(sorted(nets.items()))


# Old nets behind buffers and repeaters count as the net that feeds them.
old_driver = {}
for name, (master, connections) in old_instances.items():
    for pin in output_pins.get(master, ()):
        if pin in connections:
            old_driver[connections[pin]] = (master, connections)


def canonical(net):
    seen = 0
    while net in old_driver and is_buffer(old_driver[net][0]) and seen < 64:
        net = old_driver[net][1]["A"]
        seen += 1
    return net


old_gates = {}
for name, (master, connections) in old_instances.items():
    if master in sequential or master not in output_pins or len(output_pins[master]) != 1 or is_buffer(master):
        continue
    output = next(iter(output_pins[master]))
    if output not in connections:
        continue
    inputs = {pin: canonical(net) for pin, net in connections.items() if pin != output}
    old_gates.setdefault((function(master), input_key(master, inputs)), connections[output])

new_registers = {words[0] for words in changes if words[1] == "new"}
masters = {}
reused = set()
cells = []
cell_index = {}
resolved = {}


def complementary(net_a, net_b):
    """One net is the other through an inverter of the new netlist."""
    for first, second in ((net_a, net_b), (net_b, net_a)):
        if first in drivers:
            instance, pin = drivers[first]
            master, connections = new_instances[instance]
            if function(master) == "INV" and connections.get("A") == second:
                return True
    return False


def resolve(net):
    """How the ECO stage finds a net of the new netlist in the layout."""
    if net in resolved:
        return resolved[net]
    port = port_name(net)
    if port is not None:
        result = ("port", port)
    elif net not in drivers:
        raise SystemExit("net without a driver: " + net)
    else:
        instance, pin = drivers[net]
        master, connections = new_instances[instance]
        standard = re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None
        if master in sequential or not standard:
            if instance in new_registers:
                result = ("pin", instance, pin)
            elif instance in old_instances:
                result = ("net", old_instances[instance][1][pin])
            else:
                raise SystemExit("cone reaches a register that the layout lacks: " + instance)
        else:
            inputs = {input_pin: resolve(input_net) for input_pin, input_net in connections.items()
                      if input_pin not in output_pins[master]}
            # A mux as AO222 or OA222 whose third term repeats the data
            # inputs is the layout's AO22 or OA22: the flow drops that
            # consensus term from the reset bypass, whose raw reset would
            # otherwise reach the registers.
            if re.match(r"(AO|OA)222$", function(master)) \
                    and complementary(connections["A1"], connections["B1"]) \
                    and sorted([inputs["C1"], inputs["C2"]]) == sorted([inputs["A2"], inputs["B2"]]):
                master = master.replace("222x", "22x")
                inputs = {pin: found for pin, found in inputs.items() if pin[0] != "C"}
                masters[instance] = master
            old_nets = {}
            for input_pin, found in inputs.items():
                if found[0] in ("net", "port"):
                    old_nets[input_pin] = canonical(found[1])
            key = (function(master), input_key(master, old_nets))
            if len(old_nets) == len(inputs) and key in old_gates:
                result = ("net", old_gates[key])
                reused.add(instance)
            else:
                cell_index[instance] = len(cells)
                cells.append((instance, inputs))
                result = ("cell", cell_index[instance], pin)
    resolved[net] = result
    return result


register_inputs = []
for words in changes:
    register = words[0]
    if register not in new_instances:
        raise SystemExit("register not in the new netlist: " + register)
    if words[1] == "new":
        if register in old_instances:
            raise SystemExit("register already in the layout: " + register)
        if words[2] not in old_instances:
            raise SystemExit("sibling register not in the layout: " + words[2])
    elif words[1] == "changed":
        if register not in old_instances:
            raise SystemExit("changed register not in the layout: " + register)
    else:
        raise SystemExit("unknown kind: " + words[1])
    register_inputs.append(resolve(new_instances[register][1]["D"]))


def tcl_reference(found):
    if found[0] == "cell":
        return "{cell %d %s}" % (found[1], found[2])
    return "{%s}" % " ".join("{%s}" % part if part != found[0] else part for part in found)


with open(out_path, "w") as out:
    out.write("# generated by scripts/eco_cones.py from %s\n" % new_path)
    out.write("set eco_cells {\n")
    for index, (instance, inputs) in enumerate(cells):
        master = masters.get(instance, new_instances[instance][0])
        pins = " ".join("%s %s" % (pin, tcl_reference(found)) for pin, found in sorted(inputs.items()))
        out.write("    {%d %s {%s} {%s}}\n" % (index, master, instance, pins))
    out.write("}\n")
    out.write("set eco_registers {\n")
    for words, found in zip(changes, register_inputs):
        register = words[0]
        master = new_instances[register][0]
        sibling = words[2] if words[1] == "new" else register
        out.write("    {{%s} %s %s {%s} %s}\n" % (register, words[1], master, sibling, tcl_reference(found)))
    out.write("}\n")

print("eco_cones: %d cells in the cones of %d registers, %d gates of the cones taken from the layout"
      % (len(cells), len(changes), len(reused)))
counts = collections.Counter(masters.get(instance, new_instances[instance][0]) for instance, inputs in cells)
for master, count in sorted(counts.items()):
    print("eco_cones:   %-28s %d" % (master, count))
