#!/usr/bin/env python3
"""Wires of a metal fix held above V3: cut, route layout and splice."""

import argparse
import json
import re
import sys
from pathlib import Path

# Cut and metal layers from V4 up are held
HELD_CUT = 4
HELD_METAL = 5
LOW_TOP_METAL = 4


class WireError(Exception):
    pass


def log(message):
    print(f"eco2 wires: {message}", flush=True)


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def cut_index(layer):
    match = re.fullmatch(r"V(\d+)", layer)
    return int(match.group(1)) if match else None


# LEF: layer widths, via shapes and the cells' pin shapes, in DEF units
def read_lef(paths, masters, units):
    widths = {}
    vias = {}
    cells = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2 and metal_index(words[1]):
                name = words[1]
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["WIDTH"] and name not in widths:
                        widths[name] = round(float(inner[1]) * units)
                    index += 1
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and layer:
                        shapes.append((layer, tuple(round(float(value) * units) for value in inner[1:5])))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"] and words[1] in masters:
                name = words[1]
                cell = {"size": (0, 0), "pins": {}}
                pin = None
                layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        cell["size"] = (round(float(inner[1]) * units), round(float(inner[3]) * units))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        cell["pins"][pin] = []
                    elif inner[:1] == ["OBS"]:
                        pin = None
                    elif inner[:1] == ["LAYER"]:
                        layer = inner[1]
                    elif inner[:1] == ["RECT"] and pin and layer:
                        cell["pins"][pin].append((layer, tuple(round(float(value) * units) for value in inner[1:5])))
                    index += 1
                cells[name] = cell
            index += 1
    return widths, vias, cells


def orient(rect, orientation, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        points = [(x1, y1), (x2, y2)]
    elif orientation == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orientation == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orientation == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        raise WireError(f"orientation {orientation} not handled")
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF
def split_def(path):
    """The DEF as its lines, with the line span of each net in NETS."""
    lines = Path(path).read_text().splitlines(keepends=True)
    nets = {}
    start = end = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
        elif start is not None:
            stripped = line.strip()
            if stripped.startswith("- "):
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                name = stripped.split()[1].replace("\\", "")
                nets[name] = (first, index + 1)
        index += 1
    if start is None or end is None:
        raise WireError(f"{path} has no NETS section")
    return lines, nets, (start, end)


def net_parts(text):
    """Pins and wiring statements of one net's DEF text."""
    head, _, wiring = text.partition("+ ROUTED")
    if not _:
        head, wiring = text, ""
    head = head.split("+ USE")[0]
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    # Keep the net's other properties in front of the wiring
    properties = ""
    match = re.search(r"(\+ USE.*?)(?=\+ ROUTED|;\s*$)", text, re.S)
    if match:
        properties = " ".join(match.group(1).split())
    statements = []
    if wiring:
        body = wiring.rstrip().rstrip(";")
        for piece in re.split(r"\bNEW\b", body):
            piece = " ".join(piece.split())
            if piece:
                statements.append(piece)
    return pins, properties, statements


def parse_statement(text):
    """Layer and items (point, via, rect) of one wiring statement."""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    items = []
    index = 1
    last = [None, None]
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            items.append(("point", x, y, extension))
            last = [x, y]
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            items.append(("rect", *values))
            index = close + 1
        elif token == "TAPER":
            index += 1
        elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise WireError(f"wiring keyword {token} not handled: {text}")
        else:
            items.append(("via", token))
            index += 1
    return layer, items


class Geometry:
    def __init__(self, widths, vias):
        self.widths = widths
        self.vias = vias

    def elements(self, statement):
        """Elements of a statement: each wire segment, via and patch, with its shapes."""
        layer, items = parse_statement(statement)
        found = []
        points = [item for item in items if item[0] == "point"]
        for first, second in zip(points, points[1:]):
            found.append({"kind": "wire", "layer": layer, "points": [first[1:], second[1:]],
                          "shapes": [(layer, self.segment(layer, first, second))]})
        if not points:
            raise WireError(f"statement without a point: {statement}")
        x, y = points[-1][1], points[-1][2]
        for item in items:
            if item[0] == "via":
                name = item[1]
                if name not in self.vias:
                    raise WireError(f"via {name} has no shapes")
                shapes = [(via_layer, (x + a, y + b, x + c, y + d)) for via_layer, (a, b, c, d) in self.vias[name]]
                found.append({"kind": "via", "layer": layer, "via": name, "point": (x, y), "shapes": shapes})
            elif item[0] == "rect":
                _, a, b, c, d = item
                found.append({"kind": "rect", "layer": layer, "point": (x, y), "rect": (a, b, c, d),
                              "shapes": [(layer, (x + a, y + b, x + c, y + d))]})
        if len(points) == 1 and not any(item[0] in ("via", "rect") for item in items):
            found.append({"kind": "wire", "layer": layer, "points": [points[0][1:], points[0][1:]],
                          "shapes": [(layer, self.segment(layer, points[0], points[0]))]})
        return found

    def segment(self, layer, first, second):
        half = self.widths[layer] // 2
        _, x1, y1, e1 = first
        _, x2, y2, e2 = second
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if (x1, y1) > (x2, y2):
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        if y1 == y2:
            return (x1 - e1, y1 - half, x2 + e2, y2 + half)
        if x1 == x2:
            return (x1 - half, y1 - e1, x2 + half, y2 + e2)
        raise WireError(f"diagonal wire on {layer}")


def element_text(element):
    """DEF statement of one element."""
    layer = element["layer"]
    if element["kind"] == "wire":
        (x1, y1, e1), (x2, y2, e2) = element["points"]
        def point(x, y, extension):
            return f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"
        if (x1, y1) == (x2, y2):
            return f"{layer} {point(x1, y1, e1)}"
        return f"{layer} {point(x1, y1, e1)} {point(x2, y2, e2)}"
    if element["kind"] == "via":
        x, y = element["point"]
        return f"{layer} ( {x} {y} ) {element['via']}"
    x, y = element["point"]
    a, b, c, d = element["rect"]
    return f"{layer} ( {x} {y} ) RECT ( {a} {b} {c} {d} )"


def held(element):
    """True for an element with a shape on V4 or above, or on M5 or above."""
    for layer, _ in element["shapes"]:
        metal, cut = metal_index(layer), cut_index(layer)
        if (metal and metal >= HELD_METAL) or (cut and cut >= HELD_CUT):
            return True
    return False


def layer_counts(elements):
    counts = {}
    for element in elements:
        if element["kind"] == "via":
            cut = [layer for layer, _ in element["shapes"] if cut_index(layer)]
            key = cut[0] if cut else element["via"]
        else:
            key = element["layer"]
        counts[key] = counts.get(key, 0) + 1
    return counts


def layer_text(counts):
    order = lambda key: (int(key[1:]) * 2 - (1 if key.startswith("M") else 0)) if re.fullmatch(r"[MV]\d+", key) else 99
    return " ".join(f"{key} {counts[key]}" for key in sorted(counts, key=order)) or "none"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second):
    return any(layer_a == layer_b and touches(rect_a, rect_b)
               for layer_a, rect_a in first["shapes"] for layer_b, rect_b in second["shapes"])


def graph(elements):
    neighbours = {index: set() for index in range(len(elements))}
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if connected(elements[i], elements[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    return neighbours


def components(indices, neighbours):
    left = set(indices)
    found = []
    while left:
        stack = [left.pop()]
        group = set(stack)
        while stack:
            current = stack.pop()
            for other in neighbours[current]:
                if other in left:
                    left.remove(other)
                    group.add(other)
                    stack.append(other)
        found.append(group)
    return found


def wire_length(elements):
    total = 0
    for element in elements:
        if element["kind"] == "wire":
            (x1, y1, _), (x2, y2, _) = element["points"]
            total += abs(x2 - x1) + abs(y2 - y1)
    return total


class Layout:
    def __init__(self, path, geometry, cells):
        self.path = path
        self.geometry = geometry
        self.cells = cells
        self.lines, self.nets, self.section = split_def(path)
        self.places = {}

    def net(self, name):
        first, last = self.nets[name]
        return net_parts("".join(self.lines[first:last]))

    def elements(self, name):
        _, _, statements = self.net(name)
        found = []
        for statement in statements:
            found.extend(self.geometry.elements(statement))
        return found

    def read_places(self, names):
        wanted = set(names)
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        inside = False
        for line in self.lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and match.group(1).replace("\\", "") in wanted:
                    self.places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                      int(match.group(4)), match.group(5))

    def pin_shapes(self, inst, pin):
        master, x, y, orientation = self.places[inst]
        cell = self.cells.get(master)
        if cell is None or pin not in cell["pins"]:
            raise WireError(f"no pin shapes for {inst}/{pin} ({master})")
        shapes = []
        for layer, rect in cell["pins"][pin]:
            a, b, c, d = orient(rect, orientation, cell["size"])
            shapes.append((layer, (x + a, y + b, x + c, y + d)))
        return shapes


def pin_touches(element, shapes):
    return any(layer_a == layer_b and touches(rect_a, rect_b)
               for layer_a, rect_a in element["shapes"] for layer_b, rect_b in shapes)


def cut_net(name, elements, kept_pins, lost_pins, gained_pins, pin_shapes):
    """Split one net's wiring into kept and removed elements, with the pins and landings of its new piece.

    A lower piece that touches a lost pin is taken off whole, and the pins that it still served are
    routed again from the landings of its via stacks. A net that only gains pins gives up the lower
    piece nearest them in the same way.
    """
    upper = {index for index, element in enumerate(elements) if held(element)}
    lower = [index for index in range(len(elements)) if index not in upper]
    neighbours = graph(elements)
    lower_neighbours = {index: {other for other in neighbours[index] if other not in upper} for index in lower}
    groups = []
    for group in components(lower, lower_neighbours):
        kept_here = {pin for pin in kept_pins if any(pin_touches(elements[i], pin_shapes[pin]) for i in group)}
        lost_here = {pin for pin in lost_pins if any(pin_touches(elements[i], pin_shapes[pin]) for i in group)}
        stacks = sorted({other for i in group for other in neighbours[i] if other in upper})
        groups.append((group, kept_here, lost_here, stacks))
    chosen = [item for item in groups if item[2]]
    for group, kept_here, lost_here, stacks in chosen:
        if len(stacks) > 1:
            raise WireError(f"{name}: the lower piece to {sorted(lost_here)} joins {len(stacks)} via stacks, "
                            "so taking it off would split the wiring above V3")
    branches = [item for item in groups if len(item[3]) == 1 and item[1]]
    if gained_pins and not chosen:
        if not branches:
            raise WireError(f"{name}: gains pins but has no lower branch from one via stack to a pin")
        groups = branches
        targets = [rect for pin in gained_pins for _, rect in pin_shapes[pin]]
        def gap(item):
            return min(abs((a[0] + a[2]) / 2 - (b[0] + b[2]) / 2) + abs((a[1] + a[3]) / 2 - (b[1] + b[3]) / 2)
                       for i in item[0] for _, a in elements[i]["shapes"] for b in targets)
        chosen = [min(groups, key=gap)]
    removed = set()
    reroute = set()
    anchors = []
    for group, kept_here, lost_here, stacks in chosen:
        removed |= group
        reroute |= kept_here
        if not stacks:
            raise WireError(f"{name}: a lower piece reaches no via stack")
        for stack in stacks:
            element = elements[stack]
            if element["kind"] != "via":
                raise WireError(f"{name}: a lower piece meets a wire above M4")
            landing = [(layer, rect) for layer, rect in element["shapes"] if metal_index(layer) == LOW_TOP_METAL]
            if not landing:
                raise WireError(f"{name}: via {element['via']} has no landing on M{LOW_TOP_METAL}")
            anchors.append({"via": element["via"], "point": element["point"], "layer": landing[0][0],
                            "rect": landing[0][1], "lost": sorted(f"{i}/{p}" for i, p in lost_here),
                            "kept": sorted(f"{i}/{p}" for i, p in kept_here)})
    # Every lost pin must be off the kept wiring
    for pin in lost_pins:
        for index, element in enumerate(elements):
            if index not in removed and pin_touches(element, pin_shapes[pin]):
                raise WireError(f"{name}: kept wiring still touches lost pin {pin[0]}/{pin[1]}")
    return removed, anchors, reroute


def stubs(elements, pins, pin_shapes):
    """Pieces of a net's wiring that lead to no pin: leaves are taken off until each end meets a pin."""
    neighbours = graph(elements)
    alive = set(range(len(elements)))
    terminal = {index for index, element in enumerate(elements)
                if element["kind"] == "rect" or any(pin_touches(element, pin_shapes[pin]) for pin in pins)}
    changed = True
    while changed:
        changed = False
        for index in list(alive):
            if index in terminal:
                continue
            if len(neighbours[index] & alive) <= 1:
                alive.remove(index)
                changed = True
    return [elements[index] for index in sorted(set(range(len(elements))) - alive)]


def command_cut(args):
    units = 1000
    start_lines = Path(args.start).read_text(errors="replace")
    unit_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", start_lines)
    if unit_match:
        units = int(unit_match.group(1))
    plan = json.loads(Path(args.plan).read_text())
    connections = plan["connections"]
    new_nets = set(plan["new_nets"])
    changed = sorted({c[2] for c in connections if c[2]} | {c[3] for c in connections})
    if args.nets:
        missing = set(args.nets) - set(changed)
        if missing:
            raise WireError(f"not changed by the plan: {sorted(missing)}")
        changed = sorted(args.nets)

    # Pins lost and gained by each net
    lost = {name: set() for name in changed}
    gained = {name: set() for name in changed}
    for inst, pin, old, new in connections:
        if old in lost:
            lost[old].add((inst, pin))
        if new in gained:
            gained[new].add((inst, pin))
    for name in changed:
        both = lost[name] & gained[name]
        lost[name] -= both
        gained[name] -= both

    patched_probe = split_def(args.patched)
    masters = set()
    insts = set()
    for name in changed:
        first, last = patched_probe[1][name]
        pins, _, _ = net_parts("".join(patched_probe[0][first:last]))
        insts.update(inst for inst, _ in pins)
        insts.update(inst for inst, _ in lost[name])
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
    for line in patched_probe[0]:
        match = component.match(line)
        if match and match.group(1).replace("\\", "") in insts:
            masters.add(match.group(2))
    widths, vias, cells = read_lef(args.lef, masters, units)
    for line_index, line in enumerate(patched_probe[0]):
        if line.startswith("VIAS "):
            index = line_index + 1
            while not patched_probe[0][index].startswith("END VIAS"):
                text = patched_probe[0][index]
                match = re.match(r"\s*-\s+(\S+)(.*)", text)
                if match and "RECT" in match.group(2):
                    vias[match.group(1)] = [(layer, tuple(int(v) for v in values))
                                            for layer, *values in re.findall(
                                                r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                match.group(2))]
                index += 1
            break
    geometry = Geometry(widths, vias)
    start = Layout(args.start, geometry, cells)
    patched = Layout(args.patched, geometry, cells)
    patched.lines, patched.nets, patched.section = patched_probe
    start.read_places(insts)
    patched.read_places(insts)

    # Class each net and cut its wiring
    report = []
    nets_out = {}
    route = {}
    held_copies = {}
    held_pins = {}
    anchors_out = []
    totals = {"upper": 0, "cleared": 0, "new": 0}
    for name in changed:
        final_pins, properties, _ = patched.net(name)
        pin_shapes = {}
        for pin in set(final_pins) | lost[name]:
            pin_shapes[pin] = patched.pin_shapes(*pin)
        if name in new_nets or name not in start.nets:
            elements = []
            kind = "new net"
        else:
            elements = start.elements(name)
            old_pins, _, _ = start.net(name)
            old_loads = [pin for pin in old_pins if pin not in lost[name] or True]
            if not gained[name]:
                kind = "loses pins"
            elif not lost[name]:
                kind = "gains pins only"
            elif len(old_pins) == 2 and len(lost[name]) == 1 and list(lost[name])[0][1] == "D":
                kind = "single-load D net whose load moves to a fold"
            else:
                kind = "loses pins"
        counts = layer_counts(elements)
        upper = any(held(element) for element in elements)
        entry = {"class": kind, "shapes": counts, "upper": upper, "lost": sorted(map(list, lost[name])),
                 "gained": sorted(map(list, gained[name])), "pins": [list(pin) for pin in final_pins],
                 "properties": properties}
        if upper:
            kept_pins = [pin for pin in final_pins if pin not in gained[name]]
            removed, anchors, reroute = cut_net(name, elements, kept_pins, lost[name], gained[name], pin_shapes)
            kept = [element for index, element in enumerate(elements) if index not in removed]
            entry["kept"] = [element_text(element) for element in kept]
            entry["removed"] = layer_counts([elements[index] for index in removed])
            entry["anchors"] = anchors
            entry["pin_shapes"] = {f"{inst}/{pin}": shapes for (inst, pin), shapes in pin_shapes.items()
                                   if (inst, pin) in set(final_pins)}
            route_pins = sorted(set(gained[name]) | reroute)
            if route_pins:
                route[name] = {"pins": route_pins, "anchors": anchors}
            anchor_points = {tuple(anchor["point"]) for anchor in anchors}
            held_pins[name] = [pin for pin in kept_pins if pin not in reroute]
            held_copies[name] = [element_text(element) for element in kept
                                 if not (element["kind"] == "via" and tuple(element["point"]) in anchor_points
                                         and held(element))]
            totals["upper"] += 1
            action = (f"kept at V4 and above, cut below V4 at {len(anchors)} via stacks "
                      f"({layer_text(entry['removed'])} taken off, {len(reroute)} kept pins routed again)")
        else:
            entry["kept"] = []
            entry["removed"] = counts
            route[name] = {"pins": [tuple(pin) for pin in final_pins], "anchors": []}
            totals["new" if kind == "new net" else "cleared"] += 1
            if kind == "new net" or not elements:
                action = "no wiring yet, routed on M1 to M4"
            else:
                action = "wholly on M4 and below: cleared, routed again"
        nets_out[name] = entry
        report.append(f"{name}: {kind}; release 1.4 shapes {layer_text(counts)}; loses {len(lost[name])}, "
                      f"gains {len(gained[name])} pins; {action}")

    # Layout of the route session
    anchor_lines = []
    lines = patched.lines
    out = []
    first_net, end_net = patched.section
    pins_line = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    pins_end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    pin_count = int(lines[pins_line].split()[1])
    for name, item in route.items():
        if not item["anchors"]:
            continue
        pin_name = f"eco2_landing_{len(anchor_lines)}"
        x, y = item["anchors"][0]["point"]
        text = f"    - {pin_name} + NET {escape(name)} + DIRECTION INPUT + USE SIGNAL\n"
        for anchor in item["anchors"]:
            a, b, c, d = anchor["rect"]
            text += f"      + LAYER {anchor['layer']} ( {a - x} {b - y} ) ( {c - x} {d - y} )\n"
            anchor["pin"] = pin_name
        anchor_lines.append(text + f"      + FIXED ( {x} {y} ) N ;\n")
        for anchor in item["anchors"]:
            anchors_out.append({"net": name, **anchor})
    net_texts = {}
    for name in changed:
        entry = nets_out[name]
        pin_list = route[name]["pins"] if name in route else []
        text = f"    - {escape(name)}"
        for inst, pin in pin_list:
            text += f" ( {escape(inst)} {pin} )"
        if route.get(name, {}).get("anchors"):
            text += f" ( PIN {route[name]['anchors'][0]['pin']} )"
        text += f" {entry['properties'] or '+ USE SIGNAL'} ;\n"
        net_texts[name] = text
    for name, statements in held_copies.items():
        text = f"    - {escape('eco2_held_' + name)}"
        for inst, pin in held_pins[name]:
            text += f" ( {escape(inst)} {pin} )"
        text += " + USE SIGNAL"
        if statements:
            text += "\n      + ROUTED " + "\n      NEW ".join(statements)
        net_texts[f"eco2_held_{name}"] = text + " ;\n"
    skip = set()
    for name in changed:
        first, last = patched.nets[name]
        skip.update(range(first, last))
    for index, line in enumerate(lines):
        if index == pins_line:
            out.append(f"PINS {pin_count + len(anchor_lines)} ;\n")
        elif index == pins_end:
            out.extend(anchor_lines)
            out.append(line)
        elif index == first_net:
            out.append(f"NETS {len(patched.nets) + len(held_copies)} ;\n")
        elif index == end_net:
            out.extend(net_texts.values())
            out.append(line)
        elif index not in skip:
            out.append(line)
    Path(args.route_def).write_text("".join(out))

    Path(args.json).write_text(json.dumps({"nets": nets_out, "route": {name: {"pins": item["pins"]} for name, item in route.items()},
                                           "anchors": anchors_out, "held_copies": sorted(held_copies)}, indent=1))
    report.append(f"changed nets {len(changed)}: {totals['upper']} reach V4 and are cut below it, "
                  f"{totals['cleared']} lie on M4 and below and are routed again, {totals['new']} are new; "
                  f"{len(anchors_out)} via stacks start new pieces; {len(route)} nets to route")
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report:
        log(line)
    return 0


def command_splice(args):
    units = 1000
    cut = json.loads(Path(args.cut).read_text())
    routed = split_def(args.routed)
    lines, nets, _ = routed
    geometry_vias = {}
    widths, vias, _ = read_lef(args.lef, set(), units)
    geometry = Geometry(widths, vias)

    # New pieces from the route session, which must stay on M1 to M4
    pieces = {}
    drawn_above = []
    for name in cut["route"]:
        if name not in nets:
            raise WireError(f"{name} is not in {args.routed}")
        first, last = nets[name]
        _, _, statements = net_parts("".join(lines[first:last]))
        if not statements:
            raise WireError(f"the route session left {name} without wires")
        for statement in statements:
            for element in geometry.elements(statement):
                if held(element):
                    drawn_above.append(f"{name}: {element_text(element)}")
        pieces[name] = statements

    # Bring each new piece's end on a landing to the via's own point
    # The router ends a piece anywhere on the landing, which the router's check of the spliced
    # layout counts as a dead end, so the end moves along its track to the via. The moved end
    # stays inside the via's enclosure on the landing's layer.
    joins = []
    for anchor in cut["anchors"]:
        name = anchor["net"]
        centre = tuple(anchor["point"])
        a, b, c, d = anchor["rect"]
        updated = []
        for statement in pieces.get(name, []):
            elements = geometry.elements(statement)
            if len(elements) == 1 and elements[0]["kind"] == "wire" and elements[0]["layer"] == anchor["layer"]:
                points = [tuple(point[:2]) for point in elements[0]["points"]]
                for index, (x, y) in enumerate(points):
                    other = points[1 - index]
                    if (x, y) != centre and a <= x <= c and b <= y <= d and \
                            (y == centre[1] == other[1] or x == centre[0] == other[0]):
                        points[index] = centre
                        new_statement = f"{anchor['layer']} ( {points[0][0]} {points[0][1]} ) ( {points[1][0]} {points[1][1]} )"
                        joins.append(f"{name}: {statement} becomes {new_statement}, ending at {anchor['via']} {centre}")
                        statement = new_statement
                        break
            updated.append(statement)
        pieces[name] = updated
        ends = set()
        for statement in updated:
            for element in geometry.elements(statement):
                if element["kind"] == "wire" and element["layer"] == anchor["layer"]:
                    ends.update(tuple(point[:2]) for point in element["points"])
                elif element["kind"] == "via" and anchor["layer"] in [layer for layer, _ in element["shapes"]]:
                    ends.add(tuple(element["point"]))
        if centre not in ends:
            raise WireError(f"{name}: no new piece ends at {anchor['via']} {centre}")
    for line in joins:
        log(f"end moved: {line}")

    # Upper wiring that leads to no pin once the new pieces are in: the kept stubs
    for name, entry in sorted(cut["nets"].items()):
        if not entry["upper"]:
            continue
        elements = []
        for statement in list(entry["kept"]) + pieces.get(name, []):
            elements.extend(geometry.elements(statement))
        shapes = {pin: [(layer, tuple(rect)) for layer, rect in found] for pin, found in entry["pin_shapes"].items()}
        dead = stubs(elements, list(shapes), shapes)
        if dead:
            lengths = {}
            for element in dead:
                if element["kind"] == "wire":
                    lengths[element["layer"]] = lengths.get(element["layer"], 0) + wire_length([element])
            log(f"stub: {name}: {len(dead)} elements lead to no pin ({layer_text(layer_counts(dead))}), "
                f"{sum(lengths.values()) / 1000:.2f} um of wire (" + ", ".join(
                    f"{layer} {length / 1000:.2f} um" for layer, length in sorted(lengths.items())) + ")")
        else:
            log(f"stub: {name}: none, every piece of its wiring leads to a pin")

    # Wiring of each changed net: the kept elements and the new pieces
    output = ["# Written by scripts/eco2_wires.py from the route session's layout\n", "set eco_wires {\n"]
    drawn_counts = {}
    for name, entry in sorted(cut["nets"].items()):
        statements = list(entry["kept"]) + pieces.get(name, [])
        for statement in pieces.get(name, []):
            for element in geometry.elements(statement):
                for layer, _ in element["shapes"]:
                    drawn_counts[layer] = drawn_counts.get(layer, 0) + 1
        output.append(f"  {{{{{name}}}\n")
        for statement in statements:
            output.append(f"    {{{statement}}}\n")
        output.append("  }\n")
    output.append("}\n")
    Path(args.tcl).write_text("".join(output))
    log(f"{len(cut['nets'])} changed nets, {len(pieces)} with new pieces; shapes drawn by layer: "
        + " ".join(f"{layer} {count}" for layer, count in sorted(drawn_counts.items())))
    if drawn_above:
        for line in drawn_above[:20]:
            log(f"drawn above M4: {line}")
        log(f"FAIL: the route session drew {len(drawn_above)} shapes at V4 or above")
        return 1
    log("PASS: the route session drew no shape at V4 or above")
    return 0


def via_definitions(path, vias):
    """Vias that a DEF defines by their shapes."""
    lines = Path(path).read_text(errors="replace").splitlines()
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            for text in lines[index + 1:]:
                if text.startswith("END VIAS"):
                    break
                match = re.match(r"\s*-\s+(\S+)(.*)", text)
                if match and "RECT" in match.group(2):
                    vias[match.group(1)] = [(layer, tuple(int(v) for v in values)) for layer, *values in re.findall(
                        r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))]
                elif match:
                    layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
                    if layers:
                        vias[match.group(1)] = [(layer, (0, 0, 0, 0)) for layer in layers.groups()]
            break
    return vias


def held_shapes(path, geometry):
    """Each net's wiring at V4 and above as canonical statements, and the special nets' text."""
    lines, nets, _ = split_def(path)
    found = {}
    for name, (first, last) in nets.items():
        _, _, statements = net_parts("".join(lines[first:last]))
        items = []
        for statement in statements:
            for element in geometry.elements(statement):
                if held(element):
                    cut = [layer for layer, _ in element["shapes"] if cut_index(layer)]
                    items.append((cut[0] if element["kind"] == "via" and cut else element["layer"], element_text(element)))
        if items:
            found[name] = sorted(items)
    text = "".join(lines)
    special = text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]
    return found, special


def command_upper(args):
    widths, vias, _ = read_lef(args.lef, set(), 1000)
    via_definitions(args.base, vias)
    via_definitions(args.revision, vias)
    geometry = Geometry(widths, vias)
    log(f"reading {args.base}")
    base, base_special = held_shapes(args.base, geometry)
    log(f"reading {args.revision}")
    revision, revision_special = held_shapes(args.revision, geometry)
    added = {}
    removed = {}
    nets = set()
    for name in set(base) | set(revision):
        old = list(base.get(name, []))
        new = list(revision.get(name, []))
        if old == new:
            continue
        nets.add(name)
        remaining = list(old)
        for item in new:
            if item in remaining:
                remaining.remove(item)
            else:
                added[item[0]] = added.get(item[0], 0) + 1
        for item in remaining:
            removed[item[0]] = removed.get(item[0], 0) + 1
    shapes = sum(len(items) for items in base.values())
    log(f"{shapes} shapes of {len(base)} nets at V4 and above in the base")
    problems = 0
    if added or removed:
        log(f"{len(nets)} nets differ at V4 and above: added {layer_text(added)}; removed {layer_text(removed)}")
        for name in sorted(nets)[:10]:
            log(f"differs: {name}")
        problems += 1
    if base_special != revision_special:
        log("the special nets differ")
        problems += 1
    if problems:
        print("UPPER LAYERS FAIL: wiring at V4 and above differs from the base")
        return 1
    print(f"UPPER LAYERS PASS: every shape at V4 and above is the base's ({shapes} shapes of {len(base)} nets, "
          "and the special nets)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut", help="class the changed nets, cut them below V4 and write the route layout")
    cut.add_argument("--start", required=True, help="release 1.4's final DEF")
    cut.add_argument("--patched", required=True, help="DEF with the new connections and the old wiring")
    cut.add_argument("--plan", required=True, help="plan JSON with connections and new nets")
    cut.add_argument("--lef", nargs="+", required=True)
    cut.add_argument("--route-def", required=True)
    cut.add_argument("--json", required=True)
    cut.add_argument("--report", required=True)
    cut.add_argument("--nets", nargs="+", help="a trial: only these changed nets are cut and routed")
    splice = commands.add_parser("splice", help="join the new pieces to the kept wiring")
    splice.add_argument("--cut", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    splice.add_argument("--tcl", required=True)
    upper = commands.add_parser("upper", help="check that the wiring at V4 and above is the base's")
    upper.add_argument("--base", required=True)
    upper.add_argument("--revision", required=True)
    upper.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return {"cut": command_cut, "splice": command_splice, "upper": command_upper}[args.command](args)
    except WireError as error:
        print(f"eco2 wires: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
