#!/usr/bin/env python3
"""Scan chain trace of a netlist."""

import argparse
import csv
import glob
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
TIE_LOW = re.compile(r"^TIELOx\w*_ASAP7_75t_\w+$")
SPARE_PREFIX = "spare_"
TIED_PINS = ("D", "SI", "SE")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Broken(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_name(items):
    # Escaped names lose the backslash, so they compare with the layout's names
    name = "".join(items)
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(folder):
    directions = {}
    master = pin = None
    for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return directions


def layout_name(name):
    # The layout escapes the brackets of hierarchical names, the netlist does not
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.sinks = {}
        self.members = {}
        self.alias = {}
        self.outputs = set()
        self.inputs = set()
        self.module = None
        self.read(path)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def read(self, path):
        items = tokens(open(path).read())
        position = 0
        count = len(items)

        def until(stop):
            nonlocal position
            start = position
            while position < count and items[position] != stop:
                position += 1
            position += 1
            return items[start:position - 1]

        while position < count:
            word = items[position]
            if word == "module":
                if self.module is not None:
                    raise Broken(f"more than one module in {path}; the trace wants a flat netlist")
                self.module = net_name([items[position + 1]])
                position += 1
                until(";")
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                declared = until(";")
                if word in ("input", "output"):
                    ports = self.inputs if word == "input" else self.outputs
                    width = None
                    for index, item in enumerate(declared):
                        if item == "[":
                            width = (int(declared[index + 1]), int(declared[index + 3]))
                        elif item not in (",", "]", ":") and not item.isdigit():
                            if width is None:
                                ports.add(net_name([item]))
                            else:
                                low, high = sorted(width)
                                for bit in range(low, high + 1):
                                    ports.add(f"{net_name([item])}[{bit}]")
            elif word == "assign":
                position += 1
                statement = until(";")
                equal = statement.index("=")
                self.join(net_name(statement[:equal]), net_name(statement[equal + 1:]))
            else:
                master = word
                name = net_name([items[position + 1]])
                position += 2
                if items[position] != "(":
                    raise Broken(f"cannot read the statement of {master} {name}")
                position += 1
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    if items[position] != ".":
                        raise Broken(f"{name} is connected by order; the trace wants named pins")
                    pin = items[position + 1]
                    position += 3
                    depth = 1
                    start = position
                    while depth:
                        depth += {"(": 1, ")": -1}.get(items[position], 0)
                        position += 1
                    expression = items[start:position - 1]
                    if expression:
                        pins[pin] = net_name(expression)
                position += 1
                if items[position] == ";":
                    position += 1
                self.instances[name] = (master, pins)

    def build_sinks(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.members.setdefault(self.find(net), []).append((name, pin))
                if pin in ("SI", "A") or (pin == "D" and LATCH.match(master)):
                    self.sinks.setdefault(self.find(net), []).append((name, pin))
        for port in self.outputs:
            if not re.match(r"^scan_out\[\d+\]$", port):
                continue
            self.sinks.setdefault(self.find(port), []).append((port, "port"))

    def next_element(self, net):
        """Follow a net through buffers and inverters to the next scan input or scan output."""
        found = []
        queue = [(self.find(net), [])]
        seen = set()
        while queue:
            current, path = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                if pin == "port":
                    found.append(("port", name, path))
                    continue
                master, pins = self.instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, path))
                elif pin == "D":
                    found.append(("latch", name, path))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    queue.append((self.find(pins["Y"]), path + [name]))
        return found

    def tie_fault(self, net, directions):
        """Why a net is not tied low by a TIELO cell alone, or None when it is."""
        if net is None:
            return "not connected"
        net = self.find(net)
        drivers = [(f"input port {port}", None, None) for port in self.inputs if self.find(port) == net]
        for name, pin in self.members.get(net, []):
            master = self.instances[name][0]
            direction = directions.get((master, pin))
            if direction is None:
                raise Broken(f"no direction for pin {pin} of {master} ({name}) in the kit's LEF")
            if direction != "INPUT":
                drivers.append((f"{master} {name}/{pin}", master, pin))
        if len(drivers) == 1 and drivers[0][1] and TIE_LOW.match(drivers[0][1]) and drivers[0][2] == "L":
            return None
        return f"on net {net}, driven by {', '.join(label for label, _, _ in drivers) or 'nothing'}"


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    elements = []
    inverters = 0
    net = start
    visited = set()
    while True:
        found = netlist.next_element(net)
        if not found:
            raise Broken(f"link after {elements[-1][1] if elements else start} goes nowhere", elements, inverters)
        if len(found) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
            raise Broken(f"link after {elements[-1][1] if elements else start} forks to {names}", elements, inverters)
        kind, name, path = found[0]
        inverters += sum(1 for cell in path if INVERTER.match(netlist.instances[cell][0]))
        if kind == "port":
            if name != end:
                raise Broken(f"chain ends on {name}, not on {end}", elements, inverters)
            return elements, inverters
        if name in visited:
            raise Broken(f"chain loops back to {name}", elements, inverters)
        visited.add(name)
        elements.append((kind, name))
        master, pins = netlist.instances[name]
        output = pins.get("QN" if kind == "flop" else "Q")
        if output is None:
            raise Broken(f"{name} has no output net", elements, inverters)
        net = output


def read_chain_table(path):
    chains = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), layout_name(row["instance"])))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain table written by the stitching step")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the testbench's chain settings")
    parser.add_argument("--lef-dir", help="kit LEF folder, for the pin directions on the tie nets of spare flops",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args()

    # Read the netlist
    try:
        netlist = Netlist(args.netlist)
    except (OSError, Broken, ValueError, IndexError) as error:
        print(f"scan_chains: cannot read {args.netlist}: {error}")
        print("SCAN CHAINS FAIL: not traced")
        return 2
    netlist.build_sinks()
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    spares = sorted(name for name in scan_flops if name.startswith(SPARE_PREFIX))
    flops = len(scan_flops) - len(spares)
    print(f"scan_chains: {args.netlist}: {len(netlist.instances)} instances, {flops} scan flops and {len(spares)} spare")
    ports_in = sum(1 for port in netlist.inputs if re.match(r"^scan_in\[\d+\]$", port))
    ports_out = sum(1 for port in netlist.outputs if re.match(r"^scan_out\[\d+\]$", port))
    if ports_in != args.count or ports_out != args.count:
        print(f"scan_chains: {ports_in} scan inputs and {ports_out} scan outputs, expected {args.count} of each")
        print("SCAN CHAINS FAIL: not traced")
        return 2

    # Read the stitching record
    table = None
    if args.chains:
        try:
            table = read_chain_table(args.chains)
        except (OSError, KeyError, ValueError) as error:
            print(f"scan_chains: cannot read {args.chains}: {error}")
            print("SCAN CHAINS FAIL: not traced")
            return 2
        if sorted(table) != list(range(args.count)):
            print(f"scan_chains: {args.chains} holds chains {sorted(table)}, expected 0 to {args.count - 1}")
            print("SCAN CHAINS FAIL: not traced")
            return 2

    # Trace every chain from its input
    settings = []
    broken = 0
    chained = 0
    for chain in range(args.count):
        problem = None
        try:
            elements, inverters = trace(netlist, chain)
        except Broken as error:
            problem = error.args[0]
            elements, inverters = error.args[1], error.args[2]
        chain_flops = [name for kind, name in elements if kind == "flop"]
        latches = len(elements) - len(chain_flops)
        on_chain = [name for name in chain_flops if name.startswith(SPARE_PREFIX)]
        if problem is None and on_chain:
            problem = f"spare flop {on_chain[0]} is on the chain"
        chained += len(chain_flops) - len(on_chain)
        length = len(chain_flops)
        if table is not None:
            recorded = table[chain]
            if problem is None and chain_flops != recorded:
                mismatch = next((index for index, pair in enumerate(zip(chain_flops, recorded)) if pair[0] != pair[1]),
                                min(len(chain_flops), len(recorded)))
                problem = (f"netlist order differs from {args.chains} at position {mismatch} "
                           f"({len(chain_flops)} flops traced, {len(recorded)} recorded)")
            length = len(recorded)
        inverts = (length + inverters) % 2
        state = "ok" if problem is None else f"BROKEN: {problem}"
        print(f"scan_chains: chain {chain}: {len(chain_flops)} flops, {latches} lockup latches, "
              f"{inverters} inverters on links, {'inverts' if inverts else 'keeps polarity'}; {state}")
        if problem is not None:
            broken += 1
        settings.append((length, inverts, problem is None))

    # Flops outside the chains
    if broken == 0 and chained != flops:
        print(f"scan_chains: {flops - chained} scan flops are in no chain")
        broken += 1

    # Spare flops tied low
    # A spare flop is on no chain and its clock runs, so D, SI and SE must each sit on a net that only a
    # TIELO cell drives. That holds its output still until a metal fix connects it.
    untied = 0
    if spares:
        directions = read_pin_directions(args.lef_dir)
        if not directions:
            print(f"scan_chains: no pin directions in {args.lef_dir}")
            print("SCAN CHAINS FAIL: spare flops not checked")
            return 2
        for name in spares:
            pins = netlist.instances[name][1]
            for pin in TIED_PINS:
                try:
                    fault = netlist.tie_fault(pins.get(pin), directions)
                except Broken as error:
                    print(f"scan_chains: spare flop {name}: {error.args[0]}")
                    print("SCAN CHAINS FAIL: spare flops not checked")
                    return 2
                if fault is not None:
                    print(f"scan_chains: spare flop {name} pin {pin} is not tied low: {fault}")
                    untied += 1
    print(f"scan_chains: {len(spares)} spare flops checked, {untied} pins not tied low")

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            for chain, (length, inverts, traced) in enumerate(settings):
                output.write(f"+chain_length{chain}={length}\n")
                output.write(f"+chain_inverts{chain}={inverts}\n")
                output.write(f"+chain_traced{chain}={int(traced)}\n")

    lengths = [length for length, _, _ in settings]
    if broken or untied:
        print(f"SCAN CHAINS FAIL: {broken} of {args.count} chains broken, {untied} spare flop pins not tied low")
        return 1
    print(f"SCAN CHAINS PASS: {args.count} chains of {min(lengths)} to {max(lengths)} flops, {chained} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
