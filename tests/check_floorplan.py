#!/usr/bin/env python3
"""Floorplan and scan check of the placed otu4_tx."""

import argparse
import fnmatch
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization of cells and macros over the L, after placement and repair
UTILIZATION_BAND = (0.45, 0.60)
MACRO_HALO = 2.0
PIN_CHANNEL = 10.0
ROW_BUFFER_REACH = 40.0
SCAN_CHAINS = 8
SCAN_CHAIN_LIMIT = 2200
TOP_SIGNAL_LAYER = 7
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
PATH_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_")
SPARE_PREFIX = "spare_"
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNC_FIRST_STAGE = "*sync*.stage[[]0[]]*"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print(("  pass  " if ok else "  FAIL  ") + text)
        if not ok:
            self.items.append(text)


def lane_order():
    order = []
    for group in ["lane0", "lane1", "ser", "lane2", "lane3"]:
        if group == "ser":
            order += ["ser_clk", "ser_rst_n"]
            continue
        lane = group[-1]
        order += [f"{group}_data[{bit}]" for bit in range(20)]
        order.append(f"fwd_clk[{lane}]")
        order += [f"{group}_data[{bit}]" for bit in range(20, 40)]
    return order


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_directions(paths):
    directions = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and name and pin:
                    directions[(name, pin)] = words[1]
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "outputs": set(), "nets": {}, "special": [], "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        design["components"][unescape(words[1])] = {"master": words[2], "status": status, "place": location}

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if re.search(r"\+ DIRECTION OUTPUT\b", entry):
            design["outputs"].add(unescape(words[1]))
        layer = re.search(r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if not layer or not place:
            design["pins"][unescape(words[1])] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(layer.group(i)) for i in range(2, 6)]
        design["pins"][unescape(words[1])] = {
            "layer": layer.group(1),
            "box": ((x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale),
        }

    for entry in section("NETS").split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = unescape(words[1])
        body = entry.split("+")[0]
        members = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design["nets"][net] = members
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
            design["special"].append(("signal", net, layer, None))

    for entry in section("SPECIALNETS").split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", entry):
            coords = []
            last = [0, 0]
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                coords.append(tuple(last))
            # Special wires end flush with their points, so they widen only across the path
            half = int(width) / 2.0
            xs = [c[0] for c in coords]
            ys = [c[1] for c in coords]
            across_x = half if max(xs) == min(xs) else 0.0
            across_y = half if max(ys) == min(ys) else 0.0
            box = ((min(xs) - across_x) / scale, (min(ys) - across_y) / scale,
                   (max(xs) + across_x) / scale, (max(ys) + across_y) / scale)
            if len(coords) == 1:
                box = (xs[0] / scale, ys[0] / scale, xs[0] / scale, ys[0] / scale)
            design["special"].append(("supply", net, layer, box))

    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        layer = re.search(r"LAYER (\w+)", entry)
        partial = re.search(r"PARTIAL ([\d.]+)", entry)
        design["blockages"].append({
            "layer": layer.group(1) if layer else None,
            "partial": float(partial.group(1)) if partial else None,
            "box": tuple(int(rect.group(i)) / scale for i in range(1, 5)),
        })
    return design


def overlaps(a, b, tolerance=1e-3):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def cell_box(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_setting(name):
    text = open(os.path.join(ROOT, "flow", "settings.tcl")).read()
    found = re.search(rf"^set {name} (.+)$", text, re.M)
    return found.group(1).strip() if found else None


def trace_chains(design, failures, directions):
    components = design["components"]
    pin_nets = {}
    port_nets = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[pin] = net
            else:
                pin_nets[(inst, pin)] = net

    def next_stage(net, seen):
        # Follow buffers on the net to the next scan input or scan output
        targets = []
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        targets.append(("port", pin))
                    continue
                master = components[inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    targets.append(("flop", inst))
                elif LOCKUP.match(master) and pin == "D" and "lockup" in inst:
                    targets.append(("lockup", inst))
                elif PATH_CELL.match(master) and pin == "A" and (inst, "Y") in pin_nets:
                    todo.append(pin_nets[(inst, "Y")])
        return targets

    def ports_driven(flop):
        # Output ports that a flop reaches through buffers and inverters only
        ports = set()
        todo = [pin_nets.get((flop, "QN"))]
        seen = set()
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin in design["outputs"]:
                        ports.add(pin)
                elif PATH_CELL.match(components[inst]["master"]) and pin == "A":
                    todo.append(pin_nets.get((inst, "Y")))
        return ports

    def tie_fault(net):
        # Every driver of the net: input ports and cell outputs
        if net is None:
            return "not connected"
        drivers = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin not in design["outputs"]:
                    drivers.append((f"port {pin}", None, None))
                continue
            master = components[inst]["master"]
            direction = directions.get((master, pin))
            if direction is None:
                return f"pin {pin} of {master} has no direction in the kit's LEF"
            if direction != "INPUT":
                drivers.append((f"{inst}/{pin}", master, pin))
        if len(drivers) == 1 and drivers[0][1] and TIE_LOW.match(drivers[0][1]) and drivers[0][2] == "L":
            return None
        return f"net {net} driven by {', '.join(label for label, _, _ in drivers) or 'nothing'}"

    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    chained = set()
    lengths = []
    lockups = 0
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        net = port_nets.get(port)
        length = 0
        end = None
        first_flop = None
        last_flop = None
        seen = set()
        while net is not None:
            targets = next_stage(net, seen)
            flops = [t for t in targets if t[0] in ("flop", "lockup")]
            outputs = [t for t in targets if t[0] == "port"]
            if len(flops) > 1:
                failures.check(False, f"chain {chain} forks after {length} flops: {flops[:3]}")
                break
            if flops:
                kind, inst = flops[0]
                if kind == "flop":
                    length += 1
                    chained.add(inst)
                    first_flop = first_flop or inst
                    last_flop = inst
                    net = pin_nets.get((inst, "QN"))
                else:
                    lockups += 1
                    net = pin_nets.get((inst, "Q"))
                continue
            end = outputs[0][1] if outputs else None
            break
        lengths.append(length)
        failures.check(end == f"scan_out[{chain}]" and length > 0,
                       f"chain {chain}: scan_in[{chain}] to {end}, {length} flops")
        failures.check(length <= SCAN_CHAIN_LIMIT, f"chain {chain} within {SCAN_CHAIN_LIMIT} flops")
        if last_flop:
            failures.check(not fnmatch.fnmatchcase(last_flop, SYNC_FIRST_STAGE),
                           f"chain {chain} ends on {last_flop}, not on a synchronizer's first stage")
            others = sorted(ports_driven(last_flop) - {f"scan_out[{chain}]"})
            failures.check(not others, f"chain {chain} end {last_flop} drives no port but scan_out[{chain}] ({others[:3]})")
        if first_flop:
            others = sorted(ports_driven(first_flop))
            failures.check(not others, f"chain {chain} start {first_flop} drives no port ({others[:3]})")
    print(f"  chain lengths {lengths}, {lockups} lockup latches")
    failures.check(chained == scan_flops - spares,
                   f"every scan flop is in a chain ({len(chained - spares)} of {len(scan_flops - spares)})")

    # Spare flops off the chains and tied low
    on_chain = sorted(chained & spares)
    failures.check(not on_chain, f"no spare flop is in a chain ({on_chain[:3]})")
    untied = []
    for name in sorted(spares):
        for pin in ("D", "SI", "SE"):
            fault = tie_fault(pin_nets.get((name, pin)))
            if fault is not None:
                untied.append(f"{name} {pin}: {fault}")
    failures.check(not untied, f"{len(spares)} spare flops with D, SI and SE tied low ({untied[:3]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build", "pnr", "2_place.def"))
    parser.add_argument("--band", nargs=2, type=float, default=UTILIZATION_BAND, metavar=("LOW", "HIGH"))
    parser.add_argument("--no-scan", action="store_true", help="skip the chains (floorplan database)")
    parser.add_argument("--scan-only", action="store_true", help="check the chains alone")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    print(f"check_floorplan: reading {args.def_file}")
    try:
        lef_files = sorted(glob.glob(os.path.join(platform, "*.lef")))
        sizes = read_lef_sizes(lef_files)
        directions = read_lef_directions(lef_files)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL cannot read the layout: {error}")
        return 1
    if not design["components"] or not sizes:
        print("check_floorplan: FAIL the layout or the kit's LEF is empty")
        return 1
    failures = Failures()
    if args.scan_only:
        print("scan chains")
        trace_chains(design, failures, directions)
        return verdict(failures)

    # Outline
    print("outline")
    die = design["die"]
    xs = sorted({p[0] for p in die})
    ys = sorted({p[1] for p in die})
    side = xs[-1] - xs[0]
    corner = side / 2.0
    expected = {(0.0, 0.0), (side, 0.0), (side, corner), (corner, corner), (corner, side), (0.0, side)}
    failures.check(len(die) == 6 and {(round(x, 3), round(y, 3)) for x, y in die} == expected,
                   f"die is an L of side {side:g} um with the top-right quarter cut out")
    failures.check(abs(side - float(read_setting("die_side").split()[-1].rstrip("]"))) < 1e-6
                   or "PNR_DIE_SIDE" in os.environ, "die side matches the flow's setting")
    notch = (corner, corner, side, side)
    l_area = 0.75 * side * side

    def in_l(box):
        return box[0] >= -1e-6 and box[1] >= -1e-6 and box[2] <= side + 1e-6 and box[3] <= side + 1e-6 and not overlaps(box, notch)

    # Cells and macros
    print("cells and macros")
    macros = {}
    cell_area = 0.0
    unplaced = []
    outside = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.check(False, f"{name}: master {master} not in the kit's LEF")
            continue
        if component["place"] is None or component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        box = cell_box(component, sizes)
        if not in_l(box):
            outside.append(name)
        if master.startswith("fakeram"):
            macros[name] = (component, box)
        elif not NOT_COUNTED.match(master):
            cell_area += sizes[master][0] * sizes[master][1]
    failures.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    failures.check(not outside, f"no instance in the notch or off the die ({outside[:3]})")
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in macros.values())
    utilization = (cell_area + macro_area) / l_area
    print(f"  cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, L {l_area:.0f} um2")
    failures.check(args.band[0] <= utilization <= args.band[1],
                   f"utilization over the L {100 * utilization:.1f} % within {100 * args.band[0]:.0f} to {100 * args.band[1]:.0f} %")

    # Macro regions, orientation and channels
    print("macros")
    failures.check(len(macros) == 10, f"ten SRAMs ({len(macros)})")
    regions = {
        "u_row_buffer": (0.0, 0.0, corner, corner),
        "u_lane_bank0": (0.0, corner, corner, side),
        "u_lane_bank1": (0.0, corner, corner, side),
        "u_lane_bank2": (corner, 0.0, side, corner),
        "u_lane_bank3": (corner, 0.0, side, corner),
    }
    boxes = [b for _, b in macros.values()]
    for name, (component, box) in sorted(macros.items()):
        owner = next((key for key in regions if name.startswith(key)), None)
        region = regions.get(owner)
        inside = region is not None and box[0] >= region[0] and box[2] <= region[2] and box[1] >= region[1] and box[3] <= region[3]
        failures.check(inside, f"{name} in the region of {owner}")
        if owner == "u_row_buffer":
            failures.check(box[0] <= ROW_BUFFER_REACH, f"{name} near the left edge (x = {box[0]:.2f})")
        orient = component["place"][2]
        failures.check(orient in ("N", "FN"), f"{name} upright, pins on a vertical edge ({orient})")
        pins_right = orient == "FN"
        edge = box[2] if pins_right else box[0]
        channel = (edge, box[1], edge + PIN_CHANNEL, box[3]) if pins_right else (edge - PIN_CHANNEL, box[1], edge, box[3])
        clear = in_l(channel) and not any(overlaps(channel, other) for other in boxes if other != box)
        failures.check(clear, f"{name} pins face {PIN_CHANNEL:g} um of free core")
        grid = abs(box[1] / 0.27 - round(box[1] / 0.27)) < 1e-3 and abs(box[1] / 0.048 - round(box[1] / 0.048)) < 1e-3
        failures.check(grid, f"{name} on the row and M4 track grid")
    overlap_pairs = [(a, b) for a in macros for b in macros if a < b and overlaps(macros[a][1], macros[b][1])]
    failures.check(not overlap_pairs, "no SRAMs overlap")

    # Halos
    crowded = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in sizes:
            continue
        box = cell_box(component, sizes)
        for _, macro_box in macros.values():
            halo = (macro_box[0] - MACRO_HALO + 0.01, macro_box[1] - MACRO_HALO + 0.01,
                    macro_box[2] + MACRO_HALO - 0.01, macro_box[3] + MACRO_HALO - 0.01)
            if overlaps(box, halo):
                crowded.append(name)
                break
    failures.check(not crowded, f"no cell inside an SRAM's {MACRO_HALO:g} um halo ({crowded[:3]})")

    # Notch: no metal of the block
    print("notch")
    in_notch = [(kind, net, layer) for kind, net, layer, box in design["special"] if box is not None and overlaps(box, notch)]
    failures.check(not in_notch, f"no supply metal in the notch ({in_notch[:3]})")
    pins_in_notch = [name for name, pin in design["pins"].items() if pin and overlaps(pin["box"], notch)]
    failures.check(not pins_in_notch, f"no pin in the notch ({pins_in_notch[:3]})")
    blocked = {b["layer"] for b in design["blockages"] if b["layer"] and b["box"][0] <= corner + 0.2 and b["box"][2] >= side and b["box"][3] >= side}
    failures.check(all(f"M{i}" in blocked for i in range(1, 10)), "the notch is blocked on M1 to M9")

    # Pins
    print("pins")
    pins = design["pins"]
    missing = [name for name, pin in pins.items() if pin is None and name not in ("VDD", "VSS")]
    failures.check(not missing, f"every signal pin is placed ({missing[:3]})")

    def on_edge(name, edge):
        box = pins[name]["box"]
        if edge == "left":
            return abs(box[0]) < 1e-3 and pins[name]["layer"] == "M4"
        if edge == "bottom":
            return abs(box[1]) < 1e-3 and pins[name]["layer"] == "M5"
        return abs(box[2] - corner) < 1e-3 and box[1] >= corner and box[3] <= side and pins[name]["layer"] == "M4"

    signal_pins = [name for name in pins if pins[name] and name not in ("VDD", "VSS")]
    sides = {
        "left": [n for n in signal_pins if n.startswith("odu_")],
        "bottom": [n for n in signal_pins if re.match(r"(s_axi_|scan_|core_clk|core_rst_n|axi_rst_n|axi_phase|test_mode)", n)],
        "notch": [n for n in signal_pins if re.match(r"(lane\d_data|fwd_clk|ser_clk|ser_rst_n)", n)],
    }
    for edge, names in sides.items():
        wrong = [n for n in names if not on_edge(n, edge)]
        failures.check(names and not wrong, f"{len(names)} pins on the {edge} edge ({wrong[:3]})")
    grouped = set(sum(sides.values(), []))
    failures.check(grouped == set(signal_pins), f"every pin has its edge ({sorted(set(signal_pins) - grouped)[:3]})")
    notch_pins = sorted(sides["notch"], key=lambda n: -pins[n]["box"][1])
    failures.check(notch_pins == lane_order(), "lane pin order on the notch edge, lane 0 at the top")

    # Routing layers
    print("routing layers")
    layers = read_setting("signal_layers") or ""
    span = re.match(r"M(\d+)-M(\d+)", layers)
    failures.check(span is not None and 1 <= int(span.group(1)) and int(span.group(2)) <= TOP_SIGNAL_LAYER,
                   f"signal layers {layers} within M1 to M{TOP_SIGNAL_LAYER}")
    high = sorted({layer for kind, net, layer, _ in design["special"] if kind == "signal" and int(layer[1:]) > TOP_SIGNAL_LAYER})
    failures.check(not high, f"no signal wire above M{TOP_SIGNAL_LAYER} ({high})")

    # Scan chains
    if not args.no_scan:
        print("scan chains")
        trace_chains(design, failures, directions)

    return verdict(failures)


def verdict(failures):
    if failures.items:
        print(f"check_floorplan: FAIL, {len(failures.items)} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
