#!/usr/bin/env python3
"""Cells as placed, against the specification's size."""

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPECIFIED_CELLS = 50000
TOLERANCE_PCT = 10.0
SRAM = re.compile(r"^fakeram")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "fakeram_256x128.lef", "fakeram7_64x256.lef"]

# Cells left out of the count, by master or by the instance names that the flow gives them.
# The clock tree names are the ones that flow/cts.tcl and flow/eco.tcl give, with the tree
# builder's own clkbuf and clkload prefixes, and hold repair names its buffers hold. The names
# were matched against a routed layout of the block, where no other cell carries them.
EXCLUDED = [
    ("taps", "master", re.compile(r"^TAPCELL")),
    ("fill", "master", re.compile(r"^(FILLER|DECAP)")),
    ("clock tree", "name", re.compile(r"^(clkbuf_|clkload|core_clock_root|ser_clock_root|scan_clock_ser"
                                      r"|sram_clock_leaf_|lane_clock_leaf_|axi_scan_delay|ser_scan_delay)")),
    ("hold", "name", re.compile(r"^hold\d")),
]


class Unreadable(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))

    def section(name):
        found = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.S | re.M)
        if not found:
            raise Unreadable(f"no {name} section")
        return found.group(1)

    components = {}
    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[unescape(words[1])] = words[2]
    outputs = set()
    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-" and re.search(r"\+ DIRECTION OUTPUT\b", entry):
            outputs.add(unescape(words[1]))
    nets = []
    for entry in section("NETS").split(";\n"):
        body = entry.split("+")[0]
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        if members:
            nets.append(members)
    return components, outputs, nets


def attribute(components, units, outputs, nets, directions):
    # Give each unnamed cell the unit of the nearest register, SRAM or output port that it feeds.
    # The search runs through the cells left out of the count too, such as hold buffers.
    drivers = collections.defaultdict(list)
    for members in nets:
        sources = []
        sinks = []
        for inst, pin in members:
            if inst == "PIN":
                if pin in outputs:
                    sinks.append("PIN " + pin)
                continue
            if inst not in components:
                continue
            direction = directions.get((components[inst], pin), "INPUT")
            (sources if direction == "OUTPUT" else sinks).append(inst)
        for sink in sinks:
            drivers[sink].extend(sources)
    owner = dict(units)
    queue = collections.deque(sorted(units))
    for port in sorted(outputs):
        owner["PIN " + port] = "output ports"
        queue.append("PIN " + port)
    while queue:
        current = queue.popleft()
        for driver in drivers.get(current, []):
            if driver not in owner:
                owner[driver] = owner[current]
                queue.append(driver)
    return {inst: owner.get(inst, "feeding nothing") for inst in components}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default=os.path.join(ROOT, "build", "pnr", "2_place.def"))
    args = parser.parse_args()

    # Read the layout and the kit's pin directions
    print(f"cell_count: reading {args.layout}")
    try:
        components, outputs, nets = read_def(args.layout)
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        directions = read_pin_directions([os.path.join(lef_dir, name) for name in KIT_LEFS])
    except (OSError, Unreadable, ValueError) as error:
        print(f"CELL COUNT FAIL: not counted, {error}")
        return 2
    if not components:
        print(f"CELL COUNT FAIL: not counted, {args.layout} has no components")
        return 2

    # Sort out the cells that are not counted
    excluded = collections.Counter()
    counted = {}
    for name, master in components.items():
        for label, field, pattern in EXCLUDED:
            if pattern.match(master if field == "master" else name):
                excluded[label] += 1
                break
        else:
            counted[name] = master
    srams = sum(1 for master in counted.values() if SRAM.match(master))
    cells = len(counted)
    standard = cells - srams

    # Units by the top-level instance name, and the unnamed cells by what they feed
    units = {name: name.split(".")[0] for name in counted if "." in name}
    owners = attribute(components, units, outputs, nets, directions)
    by_name = collections.Counter(units.values())
    total = collections.Counter(owners[name] for name in counted)
    print(f"cell_count: {len(components)} components, {len(units)} named by unit, "
          f"{cells - len(units)} given the unit of the register, SRAM or port that they feed")
    print(f"{'unit':24s} {'by name':>8s} {'by fanout':>10s} {'cells':>8s} {'share':>7s}")
    for unit, count in sorted(total.items(), key=lambda item: (-item[1], item[0])):
        print(f"{unit:24s} {by_name[unit]:8d} {count - by_name[unit]:10d} {count:8d} {100.0 * count / cells:6.1f}%")

    # Summary against the specification
    offset = 100.0 * (cells - SPECIFIED_CELLS) / SPECIFIED_CELLS
    side = "above" if offset > 0 else "below"
    exclusions = ", ".join(f"{excluded[label]} {label}" for label, _, _ in EXCLUDED)
    print(f"cells as placed: {cells} ({standard} standard cells + {srams} SRAMs), excluded {exclusions}; "
          f"{cells} is {abs(offset):.1f}% {side} the specification's {SPECIFIED_CELLS:,}")
    if abs(offset) > TOLERANCE_PCT:
        print(f"cell_count: note, the count is more than {TOLERANCE_PCT:.0f}% off the specification's {SPECIFIED_CELLS:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
