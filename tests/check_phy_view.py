#!/usr/bin/env python3
"""PHY black-box views against the block's lane pins."""

import argparse
import os
import re
import sys

CELL = "otl4_phy_tx"
LANES = 4
LANE_BITS = 40
SETUP_PS = 300.0
HOLD_PS = 250.0
LOAD_FF = 10.0
PIN_LAYER = "M4"
TOLERANCE_UM = 0.0005
LANE_PIN = re.compile(r"^(lane(\d)_data\[(\d+)\]|fwd_clk\[(\d)\])$")
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAP_UNITS_FF = {"ff": 1.0, "pf": 1000.0}


class Unreadable(Exception):
    pass


def lane_of(pin):
    match = LANE_PIN.match(pin)
    return int(match.group(2) if match.group(2) is not None else match.group(4))


# Placed DEF: lane pins of the block, top to bottom, and the M4 tracks
def read_def(path):
    text = open(path).read()
    if "\nPINS" not in text:
        raise Unreadable(f"{path} has no PINS section")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    tracks = re.search(rf"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+{PIN_LAYER}\s*;", text, re.M)
    if tracks is None:
        raise Unreadable(f"{path} has no horizontal {PIN_LAYER} tracks")
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = []
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place and LANE_PIN.match(name.group(1)):
            shape = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if shape is None:
                raise Unreadable(f"block pin {name.group(1)} in {path} has no shape")
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            x, y = int(place.group(1)), int(place.group(2))
            pins.append((name.group(1), (x + max(x0, x1)) / scale, (y + (y0 + y1) / 2) / scale, shape.group(1)))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))] if area else []
    return sorted(pins, key=lambda pin: -pin[2]), corners, (int(tracks.group(1)) / scale, int(tracks.group(2)) / scale)


# Notch corner and size: the one die corner on no side of the bounding box, with the notch at the top right
def notch_of(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if x not in (min(xs), max(xs)) and y not in (min(ys), max(ys))] if die else []
    if len(die) != 6 or len(inner) != 1:
        return None
    corner_x, corner_y = inner[0]
    if (corner_x, max(ys)) not in die or (max(xs), corner_y) not in die:
        return None
    return (corner_x, corner_y), (max(xs) - corner_x, max(ys) - corner_y)


# LEF: pins of the macro with their first shape, and the extent of every shape
def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(rf"MACRO\s+{CELL}\b(.*?)END\s+{CELL}\b", text, re.S)
    if macro is None:
        raise Unreadable(f"{path} has no macro {CELL}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = []
    for name, pin_body in re.findall(r"\bPIN\s+(\S+)\s(.*?)\bEND\s+\1(?=\s)", body, re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin_body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if rect is None or layer is None:
            raise Unreadable(f"pin {name} in {path} has no shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append({"name": name, "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "layer": layer.group(1),
                     "x": min(x0, x1), "y": (y0 + y1) / 2})
    rects = [[float(value) for value in rect]
             for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
    extent = (min(min(r[0], r[2]) for r in rects), min(min(r[1], r[3]) for r in rects),
              max(max(r[0], r[2]) for r in rects), max(max(r[1], r[3]) for r in rects)) if rects else None
    return (sorted(pins, key=lambda pin: -pin["y"]), (float(size.group(1)), float(size.group(2))) if size else None,
            extent)


# Liberty: a small group parser
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:!*]+|[(){};,:]', text)


def parse_group(tokens, position):
    """Parse the statements up to the closing brace; return (statements, position)."""
    statements = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append(("attribute", name, value))
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1)
                position += 1
                statements.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                statements.append(("complex", name, arguments))
        else:
            raise Unreadable(f"unexpected {tokens[position]!r} after {name}")
    return statements, position


def attributes(body):
    return {item[1]: item[2] for item in body if item[0] == "attribute"}


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def read_liberty(path):
    tokens = liberty_tokens(open(path).read())
    top, _ = parse_group(tokens, 0)
    libraries = groups(top, "library")
    if len(libraries) != 1:
        raise Unreadable(f"{path} holds {len(libraries)} libraries")
    library = libraries[0][3]
    library_attributes = attributes(library)
    time_scale = TIME_UNITS_PS.get(library_attributes.get("time_unit", "1ns").lower())
    if time_scale is None:
        raise Unreadable(f"time unit {library_attributes.get('time_unit')} unknown")
    cap_unit = [item for item in library if item[0] == "complex" and item[1] == "capacitive_load_unit"]
    if not cap_unit or cap_unit[0][2][1].lower() not in CAP_UNITS_FF:
        raise Unreadable("capacitive_load_unit missing or unknown")
    cap_scale = float(cap_unit[0][2][0]) * CAP_UNITS_FF[cap_unit[0][2][1].lower()]
    types = {}
    for _, _, arguments, body in groups(library, "type"):
        values = attributes(body)
        types[arguments[0]] = (int(values["bit_from"]), int(values["bit_to"]))
    cells = [item for item in groups(library, "cell") if item[2] == [CELL]]
    if len(cells) != 1:
        raise Unreadable(f"{path} has no cell {CELL}")
    cell = cells[0][3]

    # Expand buses into bit pins, bus attributes first, then each bit's own
    pins = {}
    for _, kind, arguments, body in [item for item in cell if item[0] == "group" and item[1] in ("pin", "bus")]:
        shared = attributes(body)
        timing = groups(body, "timing")
        if kind == "pin":
            pins[arguments[0]] = (shared, timing)
            continue
        if shared.get("bus_type") not in types:
            raise Unreadable(f"bus {arguments[0]} has an unknown bus_type")
        start, end = types[shared["bus_type"]]
        step = 1 if end >= start else -1
        for bit in range(start, end + step, step):
            pins[f"{arguments[0]}[{bit}]"] = (dict(shared), list(timing))
        for _, _, bit_arguments, bit_body in groups(body, "pin"):
            name = bit_arguments[0]
            if name not in pins:
                raise Unreadable(f"bus {arguments[0]} names a bit {name} outside its range")
            own = dict(pins[name][0])
            own.update(attributes(bit_body))
            pins[name] = (own, pins[name][1] + groups(bit_body, "timing"))
    return pins, time_scale, cap_scale


def constraint(timing_body, time_scale):
    values = []
    for _, kind, _, body in [item for item in timing_body if item[0] == "group"]:
        if kind in ("rise_constraint", "fall_constraint"):
            for item in body:
                if item[0] == "complex" and item[1] == "values":
                    values.extend(float(number) * time_scale for entry in item[2] for number in entry.split(","))
    return values


# Behavioural model: ANSI ports of the module
def read_model(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{CELL}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if module is None:
        raise Unreadable(f"{path} has no module {CELL}")
    pins = {}
    direction = None
    width = None
    for declaration in module.group(2).split(","):
        words = declaration.strip()
        found = re.match(r"^(input|output|inout)?\s*(?:wire|logic|reg|var)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$",
                         words)
        if found is None:
            raise Unreadable(f"cannot read the port declaration '{words}' in {path}")
        if found.group(1):
            direction = found.group(1)
            width = (int(found.group(2)), int(found.group(3))) if found.group(2) else None
        elif found.group(2):
            width = (int(found.group(2)), int(found.group(3)))
        if width is None:
            pins[found.group(4)] = direction
        else:
            low, high = sorted(width)
            for bit in range(low, high + 1):
                pins[f"{found.group(4)}[{bit}]"] = direction
    return pins


def main():
    try:
        return check()
    except Exception as error:  # a check that cannot finish fails
        print(f"check_phy_view: stopped: {type(error).__name__}: {error}")
        print("PHY VIEW FAIL: not checked")
        return 2


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed DEF of the block")
    parser.add_argument("--lef", default="views/phy_tx_lanes.lef")
    parser.add_argument("--lib", default="views/phy_tx_lanes.lib")
    parser.add_argument("--model", default="views/phy_tx_lanes.sv")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = next((path for path in ("build/pnr/2_place.def", "build/pnr/final.def") if os.path.exists(path)),
                             "build/pnr/2_place.def")

    # Read the four files
    try:
        def_pins, die, tracks = read_def(args.def_file)
        lef_pins, size, extent = read_lef(args.lef)
        lib_pins, time_scale, cap_scale = read_liberty(args.lib)
        model_pins = read_model(args.model)
    except (OSError, Unreadable, IndexError, KeyError, ValueError) as error:
        print(f"check_phy_view: cannot read the views: {error}")
        print("PHY VIEW FAIL: not checked")
        return 2
    expected = LANES * (LANE_BITS + 1)
    print(f"check_phy_view: {args.def_file}: {len(def_pins)} lane pins")
    print(f"check_phy_view: {args.lef}: {len(lef_pins)} pins, macro {size[0]:.3f} x {size[1]:.3f} um" if size
          else f"check_phy_view: {args.lef}: {len(lef_pins)} pins, no SIZE")
    print(f"check_phy_view: {args.lib}: {len(lib_pins)} pins")
    print(f"check_phy_view: {args.model}: {len(model_pins)} pins")
    faults = []

    # Block pins: all lane pins, on one vertical edge
    if len(def_pins) != expected:
        faults.append(f"the DEF has {len(def_pins)} lane pins, expected {expected}")
    edges = sorted({round(x, 3) for _, x, _, _ in def_pins})
    if len(edges) > 1:
        faults.append(f"the block's lane pins stand at {len(edges)} x positions, not on one edge")
    block_order = [name for name, _, _, _ in def_pins]
    block_set = set(block_order)

    # Same pins in every view
    for label, names in (("LEF", [pin["name"] for pin in lef_pins]), ("Liberty", list(lib_pins)),
                         ("model", list(model_pins))):
        missing = sorted(block_set - set(names))
        extra = sorted(set(names) - block_set)
        if len(names) != len(set(names)):
            faults.append(f"the {label} names a pin twice")
        if missing:
            faults.append(f"the {label} lacks {len(missing)} of the block's lane pins, first {missing[0]}")
        if extra:
            faults.append(f"the {label} has {len(extra)} pins that the block lacks, first {extra[0]}")

    # LEF order along its edge against the block's, top to bottom
    lef_order = [pin["name"] for pin in lef_pins]
    if lef_order != block_order:
        index = next((i for i, pair in enumerate(zip(lef_order, block_order)) if pair[0] != pair[1]),
                     min(len(lef_order), len(block_order)))
        faults.append(f"the LEF order differs from the block's at position {index} "
                      f"({lef_order[index] if index < len(lef_order) else 'end'} against "
                      f"{block_order[index] if index < len(block_order) else 'end'})")
    else:
        print(f"check_phy_view: LEF pin order matches the block's notch edge, {len(lef_order)} pins")
    if len({round(pin["x"], 3) for pin in lef_pins}) > 1:
        faults.append("the LEF pins do not stand on one edge of the macro")
    for pin in lef_pins:
        wanted = "CLOCK" if pin["name"].startswith("fwd_clk") else "SIGNAL"
        if pin["direction"] != "INPUT" or pin["use"] != wanted:
            faults.append(f"LEF pin {pin['name']} is {pin['direction']} {pin['use']}, expected INPUT {wanted}")
            break

    # Fit of the macro in the notch
    notch = notch_of(die)
    if notch is None:
        faults.append("the DEF's die area is not an L with the notch at the top right")
    else:
        (corner_x, corner_y), (notch_width, notch_height) = notch
        print(f"check_phy_view: notch corner ({corner_x:.3f}, {corner_y:.3f}), notch {notch_width:.3f} x "
              f"{notch_height:.3f} um")
        if size is None:
            faults.append("the LEF macro has no SIZE")
        elif size[0] > notch_width + TOLERANCE_UM or size[1] > notch_height + TOLERANCE_UM:
            faults.append(f"the macro, {size[0]:.3f} x {size[1]:.3f} um, does not fit the notch, "
                          f"{notch_width:.3f} x {notch_height:.3f} um")
        if size and extent and (min(extent[:2]) < -TOLERANCE_UM or extent[2] > size[0] + TOLERANCE_UM
                                or extent[3] > size[1] + TOLERANCE_UM):
            faults.append(f"the LEF has shapes outside its SIZE, from ({extent[0]:.3f}, {extent[1]:.3f}) "
                          f"to ({extent[2]:.3f}, {extent[3]:.3f})")
        outside = [name for name, x, _, _ in def_pins if abs(x - corner_x) > TOLERANCE_UM]
        if outside:
            faults.append(f"{len(outside)} block pins do not end on the notch edge x = {corner_x:.3f}, "
                          f"first {outside[0]}")

        # PHY pins on the M4 tracks of their block pins
        track_start, track_step = tracks
        block = {name: (y, layer) for name, _, y, layer in def_pins}
        off_track = [name for name, _, y, _ in def_pins
                     if abs((y - track_start) / track_step - round((y - track_start) / track_step)) * track_step
                     > TOLERANCE_UM]
        if off_track:
            faults.append(f"{len(off_track)} block pins are off the {PIN_LAYER} tracks, first {off_track[0]}")
        layers = [pin["name"] for pin in lef_pins if pin["layer"] != PIN_LAYER]
        layers += [name for name, _, _, layer in def_pins if layer != PIN_LAYER]
        if layers:
            faults.append(f"{len(layers)} lane pins are not on {PIN_LAYER}, first {layers[0]}")
        detached = [pin["name"] for pin in lef_pins if abs(pin["x"]) > TOLERANCE_UM]
        if detached:
            faults.append(f"{len(detached)} LEF pins do not reach the macro's left edge, first {detached[0]}")
        offsets = sorted(((corner_y + pin["y"] - block[pin["name"]][0], pin["name"]) for pin in lef_pins
                          if pin["name"] in block), key=lambda pair: -abs(pair[0]))
        off = [(offset, name) for offset, name in offsets if abs(offset) > TOLERANCE_UM]
        if off:
            offset, name = off[0]
            counted = f"{len(off)} PHY pins are" if len(off) > 1 else "1 PHY pin is"
            faults.append(f"{counted} off the block pin's {PIN_LAYER} track, worst {name} by "
                          f"{offset * 1000:+.1f} nm ({offset / track_step:+.2f} tracks)")
        elif offsets:
            print(f"check_phy_view: with the macro at the notch corner every PHY pin is on its block pin's "
                  f"{PIN_LAYER} track, {len(offsets)} pins")

    # Liberty pins, clocks, capacitance and arcs
    arcs = 0
    for name, (values, timing) in sorted(lib_pins.items()):
        if values.get("direction") != "input":
            faults.append(f"Liberty pin {name} is not an input")
            continue
        capacitance = float(values.get("capacitance", "nan")) * cap_scale
        if abs(capacitance - LOAD_FF) > 1e-6:
            faults.append(f"Liberty pin {name} has {capacitance} fF, expected {LOAD_FF} fF")
        if name.startswith("fwd_clk"):
            if values.get("clock") != "true":
                faults.append(f"Liberty pin {name} is not a clock")
            continue
        if not LANE_PIN.match(name):
            continue
        clock = f"fwd_clk[{lane_of(name)}]"
        found = {}
        for _, _, _, body in timing:
            timing_values = attributes(body)
            if timing_values.get("related_pin") != clock:
                faults.append(f"Liberty pin {name} has an arc to {timing_values.get('related_pin')}, expected {clock}")
                continue
            found[timing_values.get("timing_type")] = constraint(body, time_scale)
        for kind, limit in (("setup_rising", SETUP_PS), ("hold_rising", HOLD_PS)):
            numbers = found.get(kind)
            if not numbers or any(abs(number - limit) > 1e-6 for number in numbers):
                faults.append(f"Liberty pin {name}: {kind} against {clock} is {numbers}, expected {limit} ps")
            else:
                arcs += 1
    print(f"check_phy_view: {arcs} Liberty arcs at {SETUP_PS:.0f} ps setup and {HOLD_PS:.0f} ps hold")

    # Model ports
    for name, direction in sorted(model_pins.items()):
        if direction != "input":
            faults.append(f"model port {name} is not an input")
            break

    # Verdict
    for fault in faults[:20]:
        print(f"check_phy_view: {fault}")
    if faults:
        print(f"PHY VIEW FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}")
        return 1
    print(f"PHY VIEW PASS: {expected} pins in the block's lane order in LEF, Liberty and model, "
          f"the macro in the notch with each pin on its block pin's {PIN_LAYER} track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
