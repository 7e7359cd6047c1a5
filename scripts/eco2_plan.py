#!/usr/bin/env python3
"""Rewiring plan of ECO 2 on release 1.4's spare cells."""

import argparse
import csv
import gzip
import json
import random
import re
import sys
from pathlib import Path

# Slot tag fields in the row buffer's out_tag register (otu4_pkg::slot_tag_t, packed from bit 49)
TAG_ERR_FAS = 2
TAG_COL = range(40, 48)
TAG_ROW = range(48, 50)

# FAS bytes in overhead insertion's out_data: byte n is bits 127-8n down to 120-8n
FAS = [0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28]
INVERTED_BYTES = [2, 3]
RELEASED_BYTE = 0

# Read-data bits whose ID value changes from 0x4F54_0001 to 0x4F54_0002
ID_BITS = {0: 1, 1: 0}
ID_ADDRESS_BITS = range(2, 12)

SPARE_PINS = {
    "INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "XOR2": ["A", "B"], "XNOR2": ["A", "B"],
    "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "AO22": ["A1", "A2", "B1", "B2"],
}
SPARE_OUTPUT = {"TIEHI": "H", "TIELO": "L"}

# Roles that a spare can take, with the constant inputs each needs
ROLES = {
    "INV": [("INV", {"A": "a"})],
    "BUF": [("BUF", {"A": "a"})],
    "NAND2": [("NAND2", {"A": "a", "B": "b"}), ("OAI22", {"A1": "a", "A2": "LO", "B1": "b", "B2": "LO"})],
    "NOR2": [("NOR2", {"A": "a", "B": "b"}), ("AOI22", {"A1": "a", "A2": "HI", "B1": "b", "B2": "HI"})],
    "AND2": [("AO22", {"A1": "a", "A2": "b", "B1": "LO", "B2": "LO"})],
    "OR2": [("AO22", {"A1": "a", "A2": "HI", "B1": "b", "B2": "HI"})],
    "XOR2": [("XOR2", {"A": "a", "B": "b"})],
    "XNOR2": [("XNOR2", {"A": "a", "B": "b"})],
}
TIE_LIMIT = 16

# A spare buffer drives at most this many folds, all within this span
FE_BUFFER_SPAN_UM = 25.0
SECOND_GATE_UM = 8.0


class PlanError(Exception):
    pass


def log(message):
    print(f"eco2 plan: {message}", flush=True)


# Liberty: pin directions and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                if re.match(r"\s*(ff|latch|memory|statetable)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and pin is not None:
                    pin["direction"] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and pin is not None:
                    pin["function"] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise PlanError(f"cannot read the cell function {text!r}")
    return compile(expression, text, "eval")


# Netlist as written from the database
def read_netlist(path, cells):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    insts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net[1:] if net.startswith("\\") else net
        insts[name] = {"master": master, "pins": connections}
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for index in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(5)}[{index}]")
        else:
            ports.add(match.group(5))
    return insts, ports


class Netlist:
    def __init__(self, insts, ports, cells):
        self.insts = insts
        self.ports = ports
        self.cells = cells
        self.index()

    def output_pins(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return None
        return {pin for pin, data in cell["pins"].items() if data["direction"] == "output"}

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, inst in self.insts.items():
            outputs = self.output_pins(inst["master"])
            for pin, net in inst["pins"].items():
                if outputs is not None and pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        cell = self.cells.get(self.insts[name]["master"])
        return cell is not None and not cell["sequential"] and all(
            data["function"] for pin, data in cell["pins"].items() if data["direction"] == "output")

    def connect(self, inst, pin, net):
        self.insts[inst]["pins"][pin] = net


def simulate(netlist, targets, values, width):
    """Values of the target nets for bit-parallel values of the cut nets; None where a cut is missing."""
    mask = (1 << width) - 1
    known = dict(values)
    compiled = {}

    def value(net, depth=0):
        if net in known:
            return known[net]
        if depth > 400:
            raise PlanError(f"cone of {net} too deep")
        driver = netlist.driver.get(net)
        if driver is None or not netlist.combinational(driver[0]):
            known[net] = None
            return None
        inst, pin = driver
        master = netlist.insts[inst]["master"]
        function = netlist.cells[master]["pins"][pin]["function"]
        if function.strip() in ("0", "1"):
            known[net] = mask if function.strip() == "1" else 0
            return known[net]
        key = (master, pin)
        if key not in compiled:
            compiled[key] = compile_function(function)
        scope = {}
        for input_pin in netlist.cells[master]["pins"]:
            if input_pin == pin or netlist.cells[master]["pins"][input_pin]["direction"] != "input":
                continue
            input_value = value(netlist.insts[inst]["pins"].get(input_pin, ""), depth + 1)
            if input_value is None:
                known[net] = None
                return None
            scope[input_pin] = input_value
        result = eval(compiled[key], {}, scope) & mask
        known[net] = result
        return result

    return {net: value(net) for net in targets}


def cone_cuts(netlist, net, limit=100000, stops=frozenset()):
    """Nets where the combinational cone of a net starts: flop outputs, ports, macro outputs, ties."""
    cuts = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            raise PlanError(f"cone of {net} larger than {limit} nets")
        driver = netlist.driver.get(current)
        if current in stops or driver is None or not netlist.combinational(driver[0]):
            cuts.add(current)
            continue
        inst, pin = driver
        master = netlist.insts[inst]["master"]
        inputs = [p for p, data in netlist.cells[master]["pins"].items() if data["direction"] == "input"]
        for input_pin in inputs:
            stack.append(netlist.insts[inst]["pins"].get(input_pin, ""))
    return cuts


def cone_gates(netlist, net):
    gates = set()
    stack = [net]
    while stack:
        current = stack.pop()
        driver = netlist.driver.get(current)
        if driver is None or not netlist.combinational(driver[0]) or driver[0] in gates:
            continue
        gates.add(driver[0])
        master = netlist.insts[driver[0]]["master"]
        for pin, data in netlist.cells[master]["pins"].items():
            if data["direction"] == "input":
                stack.append(netlist.insts[driver[0]]["pins"].get(pin, ""))
    return gates


def truth_tables(variables):
    """Bit-parallel values of n variables over all 2**n assignments."""
    count = len(variables)
    width = 1 << count
    values = {}
    for index, net in enumerate(variables):
        block = 1 << index
        pattern = 0
        for start in range(0, width, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        values[net] = pattern
    return values, width


def random_values(nets, width, seed):
    generator = random.Random(seed)
    return {net: generator.getrandbits(width) for net in nets}


# Register and port queries
def register(netlist, pattern, what):
    matches = [name for name in netlist.insts if re.fullmatch(pattern, name)
               and netlist.cells.get(netlist.insts[name]["master"], {}).get("sequential")]
    if len(matches) != 1:
        raise PlanError(f"{what}: {len(matches)} registers match {pattern}")
    name = matches[0]
    master = netlist.insts[name]["master"]
    if not netlist.cells.get(master, {}).get("sequential"):
        raise PlanError(f"{what}: {name} is not a register")
    outputs = [pin for pin in netlist.output_pins(master) if pin in netlist.insts[name]["pins"]]
    if len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
        raise PlanError(f"{what}: {name} drives {outputs}, not one Q or QN")
    pin = outputs[0]
    return {"name": name, "net": netlist.insts[name]["pins"][pin], "inverted": pin == "QN",
            "d_net": netlist.insts[name]["pins"].get("D")}


def port_net(netlist, port):
    """The port's net, or the output of the input buffer that is its only load."""
    if port not in netlist.ports:
        raise PlanError(f"no port {port}")
    loads = netlist.loads.get(port, [])
    if len(loads) == 1:
        inst = loads[0][0]
        master = netlist.insts[inst]["master"]
        if master.startswith("BUF"):
            return netlist.insts[inst]["pins"]["Y"], inst
    return port, None


# Spares and places
def read_components(path, names):
    places = {}
    wanted = set(names)
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in wanted:
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Spares:
    def __init__(self, table, netlist):
        self.rows = {}
        self.free = {}
        self.tie_loads = {}
        self.tie_nets = {}
        with open(table) as handle:
            for row in csv.DictReader(handle):
                self.rows[row["instance"]] = row
                row["place"] = (float(row["x_um"]), float(row["y_um"]))
                if row["function"] in SPARE_PINS:
                    self.free.setdefault(row["function"], []).append(row["instance"])
                if row["function"] in SPARE_OUTPUT:
                    net = netlist.insts[row["instance"]]["pins"][SPARE_OUTPUT[row["function"]]]
                    row["net"] = net
                    self.tie_nets[net] = row["function"] == "TIEHI"
                    self.tie_loads[row["instance"]] = len(netlist.loads.get(net, []))

    def nearest(self, functions, point, count=1):
        choices = []
        for function in functions:
            for instance in self.free.get(function, []):
                choices.append((distance(self.rows[instance]["place"], point), instance, function))
        choices.sort()
        return choices[:count]

    def take(self, instance):
        function = self.rows[instance]["function"]
        self.free[function].remove(instance)

    def free_loads(self, value):
        function = "TIEHI" if value else "TIELO"
        return sum(TIE_LIMIT - loads for instance, loads in self.tie_loads.items()
                   if self.rows[instance]["function"] == function)

    def tie(self, value, point):
        function = "TIEHI" if value else "TIELO"
        best = None
        for instance, row in self.rows.items():
            if row["function"] != function or self.tie_loads[instance] >= TIE_LIMIT:
                continue
            gap = distance(row["place"], point)
            if best is None or gap < best[0]:
                best = (gap, instance)
        if best is None:
            raise PlanError(f"no {function} spare with a free load")
        return best[1], self.rows[best[1]]["net"]


class Plan:
    """Connections that the stage makes, with the spares used and the nets changed."""

    def __init__(self, netlist, spares):
        self.netlist = netlist
        self.spares = spares
        self.connections = []
        self.used = {}
        self.new_nets = []
        self.counter = 0

    def reconnect(self, inst, pin, net):
        old = self.netlist.insts[inst]["pins"].get(pin, "")
        if old == net:
            return
        self.connections.append((inst, pin, old, net))
        for instance, row in self.spares.rows.items():
            if row.get("net") == old:
                self.spares.tie_loads[instance] -= 1
            if row.get("net") == net:
                self.spares.tie_loads[instance] += 1
                if self.spares.tie_loads[instance] > TIE_LIMIT:
                    raise PlanError(f"{instance} would drive {self.spares.tie_loads[instance]} loads")
        self.netlist.connect(inst, pin, net)

    def new_net(self, stem):
        self.counter += 1
        name = f"eco2_{stem}_{self.counter}"
        self.new_nets.append(name)
        return name

    def options(self, role, point):
        """Nearest spare for each way to build a role, where the ties that it needs have a free load."""
        found = []
        for function, template in ROLES[role]:
            for gap, instance, _ in self.spares.nearest([function], point):
                needs = {}
                for pin, source in template.items():
                    current = self.netlist.insts[instance]["pins"].get(pin, "")
                    if source in ("HI", "LO") and self.spares.tie_nets.get(current) != (source == "HI"):
                        needs[source == "HI"] = needs.get(source == "HI", 0) + 1
                if all(self.spares.free_loads(value) >= count for value, count in needs.items()):
                    found.append((gap, instance, function, template))
        return sorted(found, key=lambda item: item[0])

    def gate(self, role, inputs, point, stem, purpose):
        """Build a role from the nearest free spare that can take it; returns (net, place)."""
        options = self.options(role, point)
        if not options:
            raise PlanError(f"no free spare for {role} ({purpose})")
        best = options[0]
        gap, instance, function, template = best
        self.spares.take(instance)
        place = self.spares.rows[instance]["place"]
        names = dict(zip("ab", inputs))
        for pin, source in template.items():
            if source in ("HI", "LO"):
                current = self.netlist.insts[instance]["pins"].get(pin, "")
                if self.spares.tie_nets.get(current) == (source == "HI"):
                    continue
                _, net = self.spares.tie(source == "HI", place)
            else:
                net = names[source]
            self.reconnect(instance, pin, net)
        # Keep the spare's own output net, which has no other pin yet
        net = self.netlist.insts[instance]["pins"].get("Y")
        if not net or self.netlist.loads.get(net):
            net = self.new_net(stem)
            self.reconnect(instance, "Y", net)
        self.netlist.index()
        self.used[instance] = {"function": function, "role": role, "purpose": purpose, "place": place}
        return net, place


def cubes(netlist, variables, literals, stop=False, constants=None):
    """Existing nets whose value is an AND of some of the literals, or its complement.

    With stop, a cone ends at the variables, so that nets behind their buffers are found too; nets
    given as constants hold 0 in every pattern and may enter a cone.
    """
    values, width = truth_tables(variables)
    full = (1 << width) - 1
    constants = constants or {}
    allowed = set(variables) | set(constants)
    stops = frozenset(allowed) if stop else frozenset()
    known = {}
    for net in netlist.driver:
        if net in values or net in constants:
            continue
        cuts = None
        try:
            cuts = cone_cuts(netlist, net, limit=200, stops=stops)
        except PlanError:
            continue
        if not cuts or not cuts <= allowed or not cuts & set(variables):
            continue
        scope = dict(values)
        scope.update({name: (full if value else 0) for name, value in constants.items()})
        known[net] = simulate(netlist, [net], scope, width)[net]
    found = []
    for net, table in known.items():
        if table is None:
            continue
        for polarity, function in (("pos", table), ("neg", full ^ table)):
            if function == 0:
                continue
            implied = [name for name, literal in literals.items() if function & (full ^ literal(values)) == 0]
            product = full
            for name in implied:
                product &= literals[name](values)
            if implied and product == function:
                found.append((net, polarity, frozenset(implied)))
    return found


def and_tree(plan, signals, point, stem, purpose):
    """AND of the signals, each (net, polarity, place); polarity neg means the net is the complement."""
    signals = list(signals)
    while len(signals) > 1:
        negative = [s for s in signals if s[1] == "neg"]
        positive = [s for s in signals if s[1] == "pos"]
        if len(negative) >= 2:
            pair = sorted(negative, key=lambda s: distance(s[2], point), reverse=True)[:2]
            role, result = "NOR2", "pos"
        elif len(positive) >= 2:
            pair = sorted(positive, key=lambda s: distance(s[2], point), reverse=True)[:2]
            role, result = "NAND2", "neg"
        else:
            single = negative[0]
            net, place = plan.gate("INV", [single[0]], single[2], stem, purpose)
            signals.remove(single)
            signals.append((net, "pos", place))
            continue
        middle = ((pair[0][2][0] + pair[1][2][0] + point[0]) / 3, (pair[0][2][1] + pair[1][2][1] + point[1]) / 3)
        net, place = plan.gate(role, [pair[0][0], pair[1][0]], middle, stem, purpose)
        for item in pair:
            signals.remove(item)
        signals.append((net, result, place))
    return signals[0]


def fold(plan, data_net, select, constant, flop, point, purpose):
    """The flop's D takes data XOR select; select is (net, polarity, place).

    Under the select the data holds the constant, so an OR or an AND serves as well as an XOR.
    """
    net, polarity, _ = select
    previous = "previous"
    if polarity == "pos":
        recipes = [[("XOR2", [data_net, net])]]
        if constant == 0:
            recipes += [[("OR2", [data_net, net])], [("NOR2", [data_net, net]), ("INV", [previous])]]
        else:
            recipes += [[("INV", [data_net]), ("NOR2", [previous, net])]]
    else:
        recipes = [[("XNOR2", [data_net, net])]]
        if constant == 1:
            recipes += [[("AND2", [data_net, net])], [("NAND2", [data_net, net]), ("INV", [previous])]]
        else:
            recipes += [[("INV", [data_net]), ("NAND2", [previous, net])]]

    # Take the recipe whose spares are nearest, counting a second gate as a few um of wire
    best = None
    for steps in recipes:
        cost = 0.0
        for index, (role, _) in enumerate(steps):
            options = plan.options(role, point)
            if not options:
                cost = None
                break
            cost += options[0][0] + SECOND_GATE_UM * index
        if cost is not None and (best is None or cost < best[0]):
            best = (cost, steps)
    if best is None:
        raise PlanError(f"no spares left to fold into {flop}")
    output = None
    for role, inputs in best[1]:
        inputs = [output if item == previous else item for item in inputs]
        output, _ = plan.gate(role, inputs, point, "fold", purpose)
    plan.reconnect(flop, "D", output)
    plan.netlist.index()
    return output


def main():
    parser = argparse.ArgumentParser(description="rewiring plan of ECO 2 on release 1.4's spares")
    parser.add_argument("--netlist", required=True, help="netlist written from release 1.4's final database")
    parser.add_argument("--def", dest="layout", required=True, help="release 1.4's final DEF, for places")
    parser.add_argument("--spares", required=True, help="release 1.4's spare table")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fe-buffer-loads", type=int, default=6,
                        help="folds on each spare buffer of fe; 0 leaves every fold on fe itself")
    parser.add_argument("--id-select", choices=["ports", "netlist"], default="ports",
                        help="ports: the select from terms whose cones start at the port nets; netlist: terms "
                             "that end at the buffered port nets, with scan_en and test_mode at 0")
    parser.add_argument("--json", help="connections and new nets for the wiring step")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    insts, ports = read_netlist(args.netlist, cells)
    netlist = Netlist(insts, ports, cells)
    log(f"{len(insts)} instances, {len(netlist.driver)} driven nets")
    unknown = sorted({inst["master"] for inst in insts.values() if inst["master"] not in cells})
    if unknown:
        raise PlanError(f"cells without Liberty: {' '.join(unknown[:5])}")
    report = []

    # Slot tag registers that overhead insertion reads
    tag = {"err_fas": register(netlist, rf"u_row_buffer\.out_tag\[{TAG_ERR_FAS}\]\$.*", "err_fas")}
    for bit in TAG_COL:
        tag[f"col{bit - TAG_COL.start}"] = register(netlist, rf"u_row_buffer\.out_tag\[{bit}\]\$.*", "column")
    for bit in TAG_ROW:
        tag[f"row{bit - TAG_ROW.start}"] = register(netlist, rf"u_row_buffer\.out_tag\[{bit}\]\$.*", "row")
    for name, reg in tag.items():
        report.append(f"tag register {name}: {reg['name']}, drives {reg['net']} from "
                      f"{'QN (complement)' if reg['inverted'] else 'Q'}")

    # FAS byte registers
    fas_flops = {}
    for byte in INVERTED_BYTES + [RELEASED_BYTE]:
        for bit in range(8):
            index = 127 - 8 * byte - (7 - bit)
            fas_flops[index] = register(netlist, rf"u_overhead_insert\.out_data\[{index}\]\$.*", "FAS byte")
            fas_flops[index]["constant"] = (FAS[byte] >> bit) & 1
            fas_flops[index]["byte"] = byte

    # Literal values over the tag registers, with each register's output polarity
    tag_nets = [reg["net"] for reg in tag.values()]

    def literal(reg, wanted):
        def value(values):
            stored = values[reg["net"]] ^ (-1 if reg["inverted"] else 0)
            return stored if wanted else ~stored
        return value

    fe_literals = {"err_fas": literal(tag["err_fas"], 1)}
    for name, reg in tag.items():
        if name != "err_fas":
            fe_literals[name] = literal(reg, 0)

    # Check the polarity of the FAS registers' D pins
    # In a frame start without a FAS error, D of bytes 0, 2 and 3 carries the FAS bits whatever the data and AIS.
    for index, reg in sorted(fas_flops.items()):
        cuts = sorted(cone_cuts(netlist, reg["d_net"]))
        width = 64
        values = random_values(cuts, width, index)
        for reg_tag in tag.values():
            values[reg_tag["net"]] = ((1 << width) - 1) if reg_tag["inverted"] else 0
        d_value = simulate(netlist, [reg["d_net"]], values, width)[reg["d_net"]]
        expected = ((1 << width) - 1) if reg["constant"] else 0
        if d_value not in (expected, expected ^ ((1 << width) - 1)):
            raise PlanError(f"{reg['name']}: D is not constant in a frame start without FAS error")
        reg["d_inverted"] = d_value != expected
        if reg["d_inverted"]:
            raise PlanError(f"{reg['name']}: D carries the complement; the fold assumes the true value")
    report.append("FAS registers of bytes 0, 2 and 3: D carries the true value in a frame start (64 random patterns each)")

    # Find the existing FAS error net
    fe_variables = tag_nets
    found = cubes(netlist, fe_variables, fe_literals)
    whole = [item for item in found if item[2] == frozenset(fe_literals)]
    if not whole:
        raise PlanError("no net gives err_fas in a frame start from the tag registers alone")
    whole.sort(key=lambda item: (item[1] != "pos", item[0]))
    fe_net, fe_polarity, _ = whole[0]
    fe_driver = netlist.driver[fe_net][0]
    report.append(f"FAS error in a frame start (fe): net {fe_net} ({fe_polarity}), driven by {fe_driver} "
                  f"{netlist.insts[fe_driver]['master']}, from the tag registers above (all 2048 values)")

    places = read_components(args.layout, list(insts))
    spares = Spares(args.spares, netlist)
    plan = Plan(netlist, spares)

    # Release byte 0: its gates take ties in place of err_fas and fe
    byte0 = [reg for reg in fas_flops.values() if reg["byte"] == RELEASED_BYTE]
    byte0_gates = set()
    for reg in byte0:
        byte0_gates |= cone_gates(netlist, reg["d_net"])
    fe_cone = cone_gates(netlist, fe_net)
    ef_reg = tag["err_fas"]
    tied = []
    for net, value in ((ef_reg["net"], 1 if ef_reg["inverted"] else 0), (fe_net, 0 if fe_polarity == "pos" else 1)):
        for inst, pin in list(netlist.loads.get(net, [])):
            if inst in byte0_gates and inst not in fe_cone:
                tied.append((inst, pin, net, value))
    if not tied:
        raise PlanError("byte 0 takes neither err_fas nor fe")
    cuts0 = set()
    for reg in byte0:
        cuts0 |= cone_cuts(netlist, reg["d_net"])
    cuts0 = sorted(cuts0)
    if len(cuts0) > 22:
        raise PlanError(f"byte 0's cone has {len(cuts0)} inputs")
    values0, width0 = truth_tables(cuts0)
    cleared = dict(values0)
    cleared[ef_reg["net"]] = ((1 << width0) - 1) if ef_reg["inverted"] else 0
    before = simulate(netlist, [reg["d_net"] for reg in byte0], cleared, width0)

    # Fold fe into bytes 2 and 3
    flops23 = [reg for index, reg in sorted(fas_flops.items(), reverse=True) if reg["byte"] in INVERTED_BYTES]
    for reg in flops23:
        reg["place"] = places[reg["name"]]
    centre = (sum(reg["place"][0] for reg in flops23) / len(flops23), sum(reg["place"][1] for reg in flops23) / len(flops23))
    fe_place = places[fe_driver]
    select = (fe_net, fe_polarity, fe_place)
    for reg in sorted(flops23, key=lambda r: distance(r["place"], centre), reverse=True):
        old = reg["d_net"]
        new = fold(plan, old, select, reg["constant"], reg["name"], reg["place"], "FAS error in bytes 2 and 3")
        reg["new_d"] = new

    # Split fe's loads among spare buffers, a few nearby folds to each, to keep its slew low
    fold_pins = [(inst, pin) for inst, pin in netlist.loads.get(fe_net, []) if inst in plan.used]
    if args.fe_buffer_loads == 0:
        fold_pins = []
    groups = []
    for inst, pin in sorted(fold_pins, key=lambda item: spares.rows[item[0]]["place"]):
        place = spares.rows[inst]["place"]
        for group in groups:
            if len(group) < args.fe_buffer_loads and all(distance(place, spares.rows[other]["place"]) <= FE_BUFFER_SPAN_UM
                                                   for other, _ in group):
                group.append((inst, pin))
                break
        else:
            groups.append([(inst, pin)])
    for group in groups:
        centre_group = (sum(spares.rows[inst]["place"][0] for inst, _ in group) / len(group),
                        sum(spares.rows[inst]["place"][1] for inst, _ in group) / len(group))
        buffered, _ = plan.gate("BUF", [fe_net], centre_group, "fe", "FAS error in bytes 2 and 3")
        for inst, pin in group:
            plan.reconnect(inst, pin, buffered)
        netlist.index()
        report.append(f"fe buffer: {len(group)} folds on {buffered}")

    # Check the folds over fe and the old D
    for reg in flops23:
        cuts = sorted(cone_cuts(netlist, reg["new_d"]))
        if set(cuts) - set(cone_cuts(netlist, reg["d_net"])) - set(fe_variables):
            raise PlanError(f"{reg['name']}: fold reaches other inputs")
        if len(cuts) > 22:
            raise PlanError(f"{reg['name']}: {len(cuts)} inputs")
        values, width = truth_tables(cuts)
        result = simulate(netlist, [reg["new_d"], reg["d_net"], fe_net], values, width)
        fe_value = result[fe_net] if fe_polarity == "pos" else ((1 << width) - 1) ^ result[fe_net]
        if result[reg["new_d"]] != result[reg["d_net"]] ^ fe_value:
            raise PlanError(f"{reg['name']}: the new D is not the old D inverted by fe")
    report.append("bytes 2 and 3: every new D equals the old D inverted by fe, over all values of its inputs")

    # ID select under the read-data load condition
    rdata = {bit: register(netlist, rf"u_axi_regs\.s_axi_rdata\[{bit}\]\$.*", "read data") for bit in ID_BITS}
    arready = register(netlist, r"u_axi_regs\.s_axi_arready\$.*", "ARREADY")
    release = register(netlist, r"u_clock_reset\.axi_release\[1\]\$.*", "AXI release")
    address = {}
    for bit in ID_ADDRESS_BITS:
        net, buffer = port_net(netlist, f"s_axi_araddr[{bit}]")
        address[bit] = net
    arvalid, _ = port_net(netlist, "s_axi_arvalid")
    report.append(f"ID select from s_axi_araddr[11:2] ({' '.join(address[b] for b in ID_ADDRESS_BITS)}), "
                  f"s_axi_arvalid ({arvalid}), {arready['name']} ({arready['net']}), {release['name']} ({release['net']}); "
                  "the AXI reset is the release register clear")

    def port_literal(net, wanted):
        return lambda values: values[net] if wanted else ~values[net]

    id_literals = {f"araddr{bit}": port_literal(address[bit], 0) for bit in ID_ADDRESS_BITS}
    id_literals["arvalid"] = port_literal(arvalid, 1)
    id_literals["arready"] = literal(arready, 1)
    id_literals["released"] = literal(release, 1)
    id_variables = [address[b] for b in ID_ADDRESS_BITS] + [arvalid, arready["net"], release["net"]]
    if args.id_select == "netlist":
        mode_constants = {port_net(netlist, port)[0]: 0 for port in ("scan_en", "test_mode")}
        found = cubes(netlist, id_variables, id_literals, stop=True, constants=mode_constants)
        whole = [item for item in found if item[2] == frozenset(id_literals)]
        report.append(f"ID select: {len(found)} existing nets are an AND of its terms or the complement, with "
                      f"{' and '.join(sorted(mode_constants))} at 0; {len(whole)} of them give the whole select")
    else:
        found = cubes(netlist, id_variables, id_literals)
    # Cover the literals with the largest existing terms first
    remaining = set(id_literals)
    signals = []
    for net, polarity, literals in sorted(found, key=lambda item: (-len(item[2]), item[1] != "pos", item[0])):
        if literals <= remaining and len(literals) > 1:
            driver = netlist.driver[net][0]
            signals.append((net, polarity, places[driver]))
            remaining -= literals
            report.append(f"ID select: existing net {net} ({polarity}) gives {' & '.join(sorted(literals))} "
                          f"over all {1 << len(id_variables)} values")
    for name in sorted(remaining):
        if name.startswith("araddr"):
            net = address[int(name[len("araddr"):])]
            signals.append((net, "neg", places[netlist.driver[net][0]] if net in netlist.driver else centre))
        elif name == "arvalid":
            signals.append((arvalid, "pos", places[netlist.driver[arvalid][0]]))
        else:
            reg = arready if name == "arready" else release
            signals.append((reg["net"], "neg" if reg["inverted"] else "pos", places[reg["name"]]))
    rdata_places = [places[reg["name"]] for reg in rdata.values()]
    rdata_centre = (sum(p[0] for p in rdata_places) / 2, sum(p[1] for p in rdata_places) / 2)
    load_select = and_tree(plan, signals, rdata_centre, "idsel", "ID 0x4F54_0002 under the read load")
    values, width = truth_tables(id_variables)
    tree = simulate(netlist, [load_select[0]], values, width)[load_select[0]]
    expected = (1 << width) - 1
    for function in id_literals.values():
        expected &= function(values)
    expected &= (1 << width) - 1
    if (tree if load_select[1] == "pos" else ((1 << width) - 1) ^ tree) != expected:
        raise PlanError("the ID select tree does not give select & read accept & released")
    report.append(f"ID select: net {load_select[0]} ({load_select[1]}) equals ARADDR[11:2] == 0 & ARVALID & ARREADY & "
                  f"not AXI reset over all {width} values")
    for bit, reg in rdata.items():
        place = places[reg["name"]]
        new = fold(plan, reg["d_net"], load_select, ID_BITS[bit], reg["name"], place, "ID 0x4F54_0002")
        cuts = sorted(cone_cuts(netlist, new))
        values = random_values(cuts, 256, bit)
        result = simulate(netlist, [new, reg["d_net"], load_select[0]], values, 256)
        select_value = result[load_select[0]] if load_select[1] == "pos" else ((1 << 256) - 1) ^ result[load_select[0]]
        if result[new] != result[reg["d_net"]] ^ select_value:
            raise PlanError(f"{reg['name']}: the new D is not the old D inverted under the ID select")
        reg["new_d"] = new
    report.append("read data bits 0 and 1: new D equals the old D inverted under the ID select (256 random patterns)")

    # Release byte 0 once the folds have freed tie loads
    for inst, pin, net, value in tied:
        place = places[inst]
        tie_inst, tie_net = spares.tie(value, place)
        plan.reconnect(inst, pin, tie_net)
        plan.used.setdefault(tie_inst, {"function": spares.rows[tie_inst]["function"], "role": "TIE",
                                        "purpose": "byte 0 without the FAS error",
                                        "place": spares.rows[tie_inst]["place"]})
        report.append(f"byte 0: {inst}/{pin} leaves {net} for {tie_net} ({'high' if value else 'low'}), "
                      f"{distance(place, spares.rows[tie_inst]['place']):.1f} um from {tie_inst}")
    netlist.index()


    # With any err_fas, D after the ties equals release 1.4's D with err_fas clear
    after = simulate(netlist, [reg["d_net"] for reg in byte0], values0, width0)
    for reg in byte0:
        if after[reg["d_net"]] != before[reg["d_net"]]:
            raise PlanError(f"byte 0: {reg['name']} still depends on err_fas after the ties")
    report.append(f"byte 0: D of every bit, over all {width0} values of its {len(cuts0)} inputs, equals release 1.4's "
                  "D with err_fas clear")

    # Ties within the limit
    for instance, loads in spares.tie_loads.items():
        if loads > TIE_LIMIT:
            raise PlanError(f"{instance} drives {loads} loads")

    # Write the plan
    changed = set()
    for inst, pin, old, new in plan.connections:
        if old:
            changed.add(old)
        changed.add(new)
    with open(args.tcl, "w") as output:
        output.write("# Written by scripts/eco2_plan.py from release 1.4's final database\n")
        output.write("set eco_connections {\n")
        for inst, pin, old, new in plan.connections:
            output.write(f"  {{{{{inst}}} {pin} {{{old}}} {{{new}}}}}\n")
        output.write("}\n")
        output.write("set eco_new_nets {\n" + "".join(f"  {net}\n" for net in plan.new_nets) + "}\n")
        output.write("set eco_changed_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(changed)) + "}\n")
        output.write("set eco_tag_registers {\n" + "".join(f"  {{{reg['name']}}}\n" for reg in tag.values()) + "}\n")
        output.write("set eco_id_starts {\n")
        output.write(f"  {{s_axi_araddr port {{{' '.join(f's_axi_araddr[{bit}]' for bit in ID_ADDRESS_BITS)}}}}}\n")
        output.write("  {s_axi_arvalid port s_axi_arvalid}\n")
        output.write(f"  {{ARREADY register {{{arready['name']}}}}}\n")
        output.write(f"  {{{{AXI release}} register {{{release['name']}}}}}\n")
        output.write("}\n")
        output.write("set eco_used_spares {\n")
        for instance, use in sorted(plan.used.items()):
            output.write(f"  {{{instance} {use['function']} {use['role']} {{{use['purpose']}}}}}\n")
        output.write("}\n")
    if args.json:
        with open(args.json, "w") as output:
            json.dump({"connections": [list(item) for item in plan.connections], "new_nets": plan.new_nets,
                       "changed_nets": sorted(changed),
                       "used": {name: {key: value for key, value in use.items() if key != "place"}
                                for name, use in sorted(plan.used.items())}}, output, indent=1)
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n\n")
        output.write("spare,function,role,purpose,drives,tile,distance_um\n")
        for instance, use in sorted(plan.used.items()):
            pins = netlist.insts[instance]["pins"]
            net = pins.get("Y") or pins.get("H") or pins.get("L")
            loads = [inst for inst, pin in netlist.loads.get(net, []) if not inst.startswith("spare_") or inst in plan.used]
            gaps = [distance(use["place"], places.get(inst) or spares.rows[inst]["place"]) for inst in loads]
            far = max(range(len(loads)), key=lambda i: gaps[i]) if loads else None
            drives = " ".join(sorted(loads)) if len(loads) <= 3 else f"{len(loads)} pins"
            output.write(f"{instance},{use['function']},{use['role']},{use['purpose']},{drives},"
                         f"{spares.rows[instance]['tile']},{'' if far is None else f'{gaps[far]:.1f}'}\n")
        output.write(f"\nconnections changed: {len(plan.connections)}; nets changed: {len(changed)}; "
                     f"spares used: {len(plan.used)}\n")
    log(f"{len(plan.used)} spares used, {len(plan.connections)} connections, {len(changed)} nets changed")
    for line in report:
        log(line)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PlanError as error:
        print(f"eco2 plan: FAIL {error}", file=sys.stderr)
        sys.exit(1)
