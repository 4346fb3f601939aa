#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 1000

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
FLAVOUR = re.compile(r"(_ASAP7_75t_)(?:L|SL|R)\b")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = []
        self.driver = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


def plain(token):
    return token[1:] if token.startswith("\\") else token


def parse(text):
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise TraceError(f"expected {value!r}, found {tokens[position]!r}")
        position += 1

    def range_at():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def net_at():
        nonlocal position
        token = tokens[position]
        position += 1
        if "'" in token:
            return ["const:" + token]
        name = plain(token)
        if tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] == ":":
                first, last = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            position += 3
            return [f"{name}[{index}]"]
        return module.bits(name)

    def expression_at():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                nets += expression_at()
                if tokens[position] == ",":
                    position += 1
            position += 1
            return nets
        if tokens[position] == ")":
            return []
        return net_at()

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = range_at()
                while True:
                    name = plain(tokens[position])
                    position += 1
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif word == "assign":
                raise TraceError(f"{module.name}: assign statements are not traced")
            else:
                cell = Cell(plain(word), plain(tokens[position + 1]))
                position += 2
                expect("(")
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(tokens[position])
                    position += 1
                    expect("(")
                    cell.pins[pin] = expression_at()
                    expect(")")
                position += 1
                expect(";")
                module.cells.append(cell)
        position += 1
    return modules


# bit names of an instance pin, most significant first as in the netlist
def pin_bits(cell, modules, pin):
    nets = cell.pins[pin]
    if cell.kind in modules:
        return dict(zip(modules[cell.kind].bits(pin), nets))
    if len(nets) == 1:
        return {pin: nets[0]}
    return {f"{pin}[{bit}]": net for bit, net in zip(range(len(nets) - 1, -1, -1), nets)}


def index_drivers(module, modules):
    for cell in module.cells:
        outputs = set(OUTPUT_PINS)
        if cell.kind in modules:
            outputs = {pin for pin, kind in modules[cell.kind].ports.items() if kind == "output"}
        for pin in cell.pins:
            if pin not in outputs:
                continue
            for bit, net in pin_bits(cell, modules, pin).items():
                if net in module.driver:
                    raise TraceError(f"{module.name}: net {net} has two drivers")
                module.driver[net] = (cell, bit)


def trace(module, modules, partitions):
    chains = []
    chained = set()
    inputs = {bit for port, kind in module.ports.items() if kind == "input" for bit in module.bits(port)}
    outputs = module.bits("scan_out")
    for index, port in enumerate(reversed(outputs)):
        net = port
        length = 0
        inversions = 0
        parts = []
        last = None
        first = None
        while True:
            if net in inputs:
                if net != f"scan_in[{index}]":
                    raise TraceError(f"chain {index} starts at {net}")
                break
            if net not in module.driver:
                raise TraceError(f"chain {index}: net {net} has no driver")
            cell, pin = module.driver[net]
            if SCAN_FLOP.match(cell.kind) and pin == "QN":
                if cell.name in chained:
                    raise TraceError(f"chain {index}: flop {cell.name} is on a chain already")
                chained.add(cell.name)
                length += 1
                inversions += 1
                last = last or cell.name
                first = cell.name
                net = cell.pins["SI"][0]
            elif BUFFER.match(cell.kind):
                net = cell.pins["A"][0]
            elif INVERTER.match(cell.kind):
                inversions += 1
                net = cell.pins["A"][0]
            elif cell.kind in partitions and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                segment = partitions[cell.kind][inner]
                length += segment["length"]
                inversions += segment["inversions"]
                parts.append(f"{cell.name}:{inner}")
                last = last or f"{cell.name}/{segment['last']}"
                first = f"{cell.name}/{segment['first']}"
                net = pin_bits(cell, modules, "scan_in")[f"scan_in[{inner}]"]
            else:
                raise TraceError(f"chain {index}: {cell.kind} {cell.name} pin {pin} on the path")
            if net.startswith("const:"):
                raise TraceError(f"chain {index}: tied to {net[6:]}")
        chains.append({
            "chain": index,
            "length": length,
            "inversions": inversions,
            "first": first or "-",
            "last": last or "-",
            "partitions": " ".join(reversed(parts)) or "-",
        })
    scan_flops = {cell.name for cell in module.cells if SCAN_FLOP.match(cell.kind)}
    return chains, len(scan_flops - chained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", type=Path, action="append", default=[])
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    texts = [path.read_text() for path in arguments.partition + [arguments.netlist]]

    # partitions, then the level
    failures = []
    partitions = {}
    modules = {}
    for text in texts[:-1]:
        for name, module in parse(text).items():
            modules[name] = module
            index_drivers(module, modules)
            chains, unchained = trace(module, modules, partitions)
            partitions[name] = chains
            if unchained:
                failures.append(f"{name}: {unchained} scan flops on no chain")

    for name, module in parse(texts[-1]).items():
        modules[name] = module
    if arguments.top not in modules:
        raise TraceError(f"no module {arguments.top}")
    top = modules[arguments.top]
    index_drivers(top, modules)
    chains, unchained = trace(top, modules, partitions)
    if unchained:
        failures.append(f"{arguments.top}: {unchained} scan flops on no chain")

    # chain table
    columns = ["chain", "length", "inversions", "first", "last", "partitions"]
    with open(arguments.out / "chains.tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for chain in chains:
            table.write("\t".join(str(chain[column]) for column in columns) + "\n")

    # testbench include
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    longest = max(chain["length"] for chain in chains)
    with open(arguments.out / "chains.svh", "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write(f"localparam int TRACED_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam logic [CHAINS-1:0] TRACED_INVERTED = {len(chains)}'b{parities};\n")

    # The simulator reads this copy, not the flow's file, so that it sees the
    # text that was traced even while the flow rewrites the netlists.  The
    # cell models exist in RVT only, and the flavours share one function.
    with open(arguments.out / "netlist.v", "w") as netlist:
        for text in texts:
            netlist.write(FLAVOUR.sub(r"\1R", text))

    # limits
    for chain in chains:
        if chain["length"] > CHAIN_LIMIT:
            failures.append(f"chain {chain['chain']}: {chain['length']} flops, above {CHAIN_LIMIT}")
        if chain["length"] == 0:
            failures.append(f"chain {chain['chain']}: no flops")

    print(f"trace_chains {len(chains)}")
    print(f"trace_longest_chain {longest}")
    print(f"trace_shortest_chain {min(chain['length'] for chain in chains)}")
    print(f"trace_chained_flops {sum(chain['length'] for chain in chains)}")
    print(f"trace_inverting_chains {sum(chain['inversions'] % 2 for chain in chains)}")
    print(f"trace_unchained_flops {unchained}")
    for failure in failures:
        print(f"trace failure: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"trace failure: {error}")
        sys.exit(1)
