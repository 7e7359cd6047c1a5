#!/usr/bin/env python3
"""Hand-off abstract against the hand-off GDS."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTLINE_LAYERS = ("BOUNDARY", "DIEAREA")
NAME_PROPERTY = 1


class Unreadable(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            for word in line.split():
                yield number, word


def statement(stream):
    words = []
    for number, word in stream:
        if word == ";":
            return number, words
        words.append(word)
    raise Unreadable("the file ends inside a statement")


def read_geometry(stream, path, owner):
    """Read LAYER, RECT and POLYGON statements up to the END of a PORT or OBS."""
    shapes = []
    layer = None
    for number, word in stream:
        if word == "END":
            return shapes
        _, words = statement(stream)
        if word == "LAYER":
            layer = words[0]
            continue
        if words[:1] == ["MASK"]:
            words = words[2:]
        if layer is None or word not in ("RECT", "POLYGON"):
            raise Unreadable(f"{path} line {number}: {word} {' '.join(words)} in {owner} not understood")
        values = [float(value) for value in words]
        if word == "RECT" and len(values) != 4 or word == "POLYGON" and (len(values) < 6 or len(values) % 2):
            raise Unreadable(f"{path} line {number}: {word} with {len(values)} numbers in {owner}")
        if word == "RECT":
            x0, y0, x1, y1 = values
            values = [x0, y0, x1, y0, x1, y1, x0, y1]
        shapes.append((layer, list(zip(values[0::2], values[1::2]))))
    raise Unreadable(f"{path}: the file ends inside {owner}")


def read_lef(path):
    macro = {"name": None, "foreign": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
    stream = tokens(path)
    for number, word in stream:
        if word == "MACRO":
            if macro["name"]:
                raise Unreadable(f"{path} line {number}: a second MACRO")
            macro["name"] = next(stream)[1]
            continue
        if not macro["name"]:
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement(stream)
            elif word == "UNITS":
                for _, unit_word in stream:
                    if unit_word == "END":
                        next(stream)
                        break
            elif word == "END":
                next(stream)
            else:
                raise Unreadable(f"{path} line {number}: {word} outside the MACRO not understood")
            continue
        if word == "END":
            _, name = next(stream)
            if name == macro["name"]:
                return macro
            raise Unreadable(f"{path} line {number}: END {name} inside MACRO {macro['name']}")
        if word == "PIN":
            name = next(stream)[1]
            shapes = []
            for pin_number, pin_word in stream:
                if pin_word == "PORT":
                    shapes.extend(read_geometry(stream, path, f"PIN {name}"))
                elif pin_word == "END":
                    if next(stream)[1] != name:
                        raise Unreadable(f"{path} line {pin_number}: PIN {name} ends with another name")
                    break
                else:
                    statement(stream)
            macro["pins"][name] = shapes
        elif word == "OBS":
            macro["obstructions"].extend(read_geometry(stream, path, "OBS"))
        else:
            _, words = statement(stream)
            if word == "FOREIGN":
                macro["foreign"] = words[0]
            elif word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise Unreadable(f"{path} line {number}: SIZE {' '.join(words)} not understood")
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                macro["origin"] = (float(words[0]), float(words[1]))
    raise Unreadable(f"{path}: no complete MACRO")


def read_layer_map(path):
    """Layer names of the DEF reader's map in the kit's KLayout technology file."""
    tree = ElementTree.parse(path)
    text = tree.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise Unreadable(f"{path}: no LEF/DEF layer map")
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)}
    if not found:
        raise Unreadable(f"{path}: the LEF/DEF layer map names no layer")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"), help="hand-off folder")
    parser.add_argument("--lef", help="abstract; default TOP.lef in the hand-off folder")
    parser.add_argument("--gds", help="layout; default TOP.gds in the hand-off folder")
    parser.add_argument("--top", default="otu4_tx")
    parser.add_argument("--technology", help="KLayout technology file with the GDS layer map; default the kit's")
    args = parser.parse_args()
    lef_path = args.lef or os.path.join(args.handoff, f"{args.top}.lef")
    gds_path = args.gds or os.path.join(args.handoff, f"{args.top}.gds")

    try:
        import klayout.db as db

        # Read the layer map, the abstract and the layout
        technology = args.technology
        if not technology:
            if "FLOW_HOME" not in os.environ:
                raise Unreadable("FLOW_HOME is not set and no --technology is given")
            technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
        layer_map = read_layer_map(technology)
        print(f"handoff layout: layer map of {technology}, {len(layer_map)} names")
        print(f"handoff layout: reading {lef_path}")
        macro = read_lef(lef_path)
        if macro["size"] is None:
            raise Unreadable(f"{lef_path}: MACRO {macro['name']} has no SIZE")
        if not macro["obstructions"]:
            raise Unreadable(f"{lef_path}: MACRO {macro['name']} has no OBS")
        print(f"handoff layout: reading {gds_path}")
        if not os.path.isfile(gds_path):
            raise Unreadable(f"{gds_path} not found")
        layout = db.Layout()
        layout.read(gds_path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{gds_path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
        top = tops[0]
        dbu = layout.dbu
    except ImportError as error:
        print(f"handoff layout: cannot run: no KLayout module ({error})")
        print("HANDOFF LAYOUT FAIL: not compared")
        return 2
    except (OSError, RuntimeError, ValueError, StopIteration, ElementTree.ParseError, Unreadable) as error:
        print(f"handoff layout: cannot run: {error}")
        print("HANDOFF LAYOUT FAIL: not compared")
        return 2

    misses = []

    def to_polygon(points):
        x0, y0 = macro["origin"]
        return db.Polygon([db.Point(round((x + x0) / dbu), round((y + y0) / dbu)) for x, y in points])

    def microns(box):
        return f"({box.left * dbu:g}, {box.bottom * dbu:g}) to ({box.right * dbu:g}, {box.top * dbu:g})"

    # Compare the cell names
    print(f"  LEF MACRO {macro['name']}, FOREIGN {macro['foreign']}; GDS top cell {top.name}")
    if top.name != macro["name"] or macro["foreign"] not in (None, macro["name"]):
        misses.append(f"GDS top cell {top.name} is not the LEF MACRO {macro['name']}")

    # Compare the size with the outline layer and the extent of every shape
    width, height = macro["size"]
    size_box = to_polygon([(0, 0), (width, 0), (width, height), (0, height)]).bbox()
    outlines = {}
    for name in OUTLINE_LAYERS:
        if name not in layer_map:
            continue
        index = layout.find_layer(*layer_map[name])
        region = db.Region(top.shapes(index)) if index is not None else db.Region()
        print(f"  GDS {name} layer {layer_map[name][0]}/{layer_map[name][1]}: "
              f"{region.count()} shape{'s' if region.count() != 1 else ''}")
        if not region.is_empty():
            outlines[name] = region.merged()
    extent = top.bbox()
    print(f"  LEF SIZE {width:g} x {height:g} um; GDS extent {microns(extent)}")
    if not outlines:
        misses.append(f"the GDS carries no outline on {' or '.join(OUTLINE_LAYERS)}")
    for name, region in outlines.items():
        print(f"  GDS outline on {name}: {region.count()} polygon(s), box {microns(region.bbox())}, "
              f"{region.area() * dbu * dbu:.1f} um2")
        if region.bbox() != size_box:
            misses.append(f"GDS {name} box {microns(region.bbox())} is not the LEF SIZE {width:g} x {height:g}")
    if not size_box.contains(extent.p1) or not size_box.contains(extent.p2):
        misses.append(f"GDS shapes reach {microns(extent)}, beyond the LEF SIZE {width:g} x {height:g}")

    # Build the outline of the abstract from its obstructions
    by_layer = {}
    for layer, points in macro["obstructions"]:
        by_layer.setdefault(layer, db.Region()).insert(to_polygon(points))
    lef_outline = db.Region()
    for region in by_layer.values():
        lef_outline += region
    lef_outline.merge()
    full = sum(1 for region in by_layer.values() if (region.merged() ^ lef_outline).is_empty())
    corners = [f"({point.x * dbu:g}, {point.y * dbu:g})" for polygon in lef_outline.each() for point in polygon.each_point_hull()]
    print(f"  LEF OBS on {len(by_layer)} layers, {full} of them over the whole outline; "
          f"outline {' '.join(corners)}, {lef_outline.area() * dbu * dbu:.1f} um2")
    if not (lef_outline - db.Region(size_box)).is_empty():
        misses.append("LEF OBS reach beyond the LEF SIZE")

    # Compare the outlines
    for name, region in outlines.items():
        difference = region ^ lef_outline
        if difference.is_empty():
            print(f"  LEF OBS outline and GDS {name} outline are the same polygon")
        else:
            misses.append(f"LEF OBS outline and GDS {name} differ over {difference.area() * dbu * dbu:.1f} um2 "
                          f"within {microns(difference.bbox())}")

    # Look for shapes in the cut-out part of the box, cells included
    reference = next(iter(outlines.values()), lef_outline)
    cut_out = db.Region(size_box) - reference
    intruders = {}
    if not cut_out.is_empty():
        for index in layout.layer_indexes():
            found = db.Region()
            for polygon in cut_out.each():
                iterator = top.begin_shapes_rec_overlapping(index, polygon.bbox())
                found.insert(iterator)
            inside = found & cut_out
            if not inside.is_empty():
                info = layout.get_info(index)
                intruders[f"{info.layer}/{info.datatype}"] = inside
        print(f"  GDS cut-out {microns(cut_out.bbox())}: shapes on {len(intruders)} layers")
    names = {f"{layer}/{datatype}": name for name, (layer, datatype) in layer_map.items()}
    for layer, region in sorted(intruders.items()):
        misses.append(f"GDS layer {layer} ({names.get(layer, 'not in the layer map')}) has {region.count()} "
                      f"shape(s) inside the cut-out, first at {microns(region.bbox())}")

    # Collect the GDS pin shapes and name each by the label inside it
    # The DEF reader tags every pin shape with its net's name, which differs from the pin's where
    # a net was renamed, so the tag names only shapes without a label (the power stripes but one).
    lef_layers = sorted({layer for shapes in macro["pins"].values() for layer, _ in shapes})
    gds_pins = {}
    labelled = set()
    unnamed = []
    untagged = []
    net_pins = {}
    for layer in sorted({name[:-4] for name in layer_map if name.endswith(".PIN")}):
        pin_index = layout.find_layer(*layer_map[f"{layer}.PIN"])
        label_spec = layer_map.get(f"{layer}.LABEL")
        label_index = layout.find_layer(*label_spec) if label_spec else None
        labels = []
        for index in (pin_index, label_index):
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.append((shape.text_string, shape.text_pos))
        if pin_index is None:
            if layer in lef_layers:
                misses.append(f"GDS has no {layer}.PIN layer {layer_map[layer + '.PIN']}")
            continue
        for shape in top.shapes(pin_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            polygon = shape.polygon
            names = sorted({text for text, position in labels if polygon.inside(position)})
            net = shape.property(NAME_PROPERTY)
            if len(names) > 1:
                unnamed.append((layer, polygon.bbox(), names))
            elif names:
                gds_pins.setdefault(names[0], set()).add((layer, polygon))
                labelled.add(names[0])
                if net is not None:
                    net_pins[str(net)] = names[0]
            elif net is not None:
                untagged.append((str(net), layer, polygon))
            else:
                unnamed.append((layer, polygon.bbox(), names))
    for net, layer, polygon in untagged:
        gds_pins.setdefault(net_pins.get(net, net), set()).add((layer, polygon))
    for layer, box, names in unnamed[:5]:
        misses.append(f"GDS {layer}.PIN shape at {microns(box)} has "
                      f"{'no label and no net' if not names else 'the labels ' + ', '.join(names)}")
    if len(unnamed) > 5:
        misses.append(f"{len(unnamed) - 5} more GDS pin shapes without one name")

    # Compare every pin's layer and shapes
    lef_pins = {name: {(layer, to_polygon(points)) for layer, points in shapes} for name, shapes in macro["pins"].items()}
    shape_count = sum(len(shapes) for shapes in lef_pins.values())
    print(f"  LEF {len(lef_pins)} pins with {shape_count} shapes on {', '.join(lef_layers)}; "
          f"GDS {len(gds_pins)} named pins with {sum(len(shapes) for shapes in gds_pins.values())} shapes")
    pin_misses = []
    for name in sorted(lef_pins):
        lef_shapes = lef_pins[name]
        gds_shapes = gds_pins.get(name, set())
        if not lef_shapes:
            pin_misses.append(f"LEF pin {name} has no shape")
            continue
        if not gds_shapes:
            pin_misses.append(f"pin {name} is missing from the GDS")
            continue
        only_lef = sorted(lef_shapes - gds_shapes, key=str)
        only_gds = sorted(gds_shapes - lef_shapes, key=str)
        if only_lef or only_gds:
            if len(only_lef) == 1 and len(only_gds) == 1 and only_lef[0][0] == only_gds[0][0]:
                lef_box = only_lef[0][1].bbox()
                gds_box = only_gds[0][1].bbox()
                pin_misses.append(f"pin {name} on {only_lef[0][0]} is at {microns(lef_box)} in the LEF and at "
                                  f"{microns(gds_box)} in the GDS, the LEF shape offset by "
                                  f"({(lef_box.left - gds_box.left) * dbu:.3f}, {(lef_box.bottom - gds_box.bottom) * dbu:.3f}) um")
            else:
                described = [f"{layer} {microns(polygon.bbox())}" for layer, polygon in only_lef[:2]]
                extra = [f"{layer} {microns(polygon.bbox())}" for layer, polygon in only_gds[:2]]
                pin_misses.append(f"pin {name}: {len(only_lef)} LEF shape(s) not in the GDS ({'; '.join(described)}), "
                                  f"{len(only_gds)} GDS shape(s) not in the LEF ({'; '.join(extra)})")
            continue
        if name not in labelled:
            pin_misses.append(f"pin {name} has no GDS label inside its shapes")
    for name in sorted(set(gds_pins) - set(lef_pins)):
        pin_misses.append(f"GDS pin {name} is not in the LEF")
    matched = len(lef_pins) - sum(1 for miss in pin_misses if not miss.startswith("GDS pin"))
    print(f"  {matched} of {len(lef_pins)} pins agree on layer, position and label")
    misses.extend(pin_misses)

    # Verdict
    for miss in misses[:20]:
        print(f"  MISMATCH {miss}")
    if len(misses) > 20:
        print(f"  and {len(misses) - 20} more")
    if misses:
        print(f"HANDOFF LAYOUT FAIL: {len(misses)} mismatch(es) between {os.path.basename(lef_path)} and "
              f"{os.path.basename(gds_path)}, first: {misses[0]}")
        return 1
    print(f"HANDOFF LAYOUT PASS: size {width:g} x {height:g} um, the outline and {len(lef_pins)} pins "
          f"({shape_count} shapes) agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
