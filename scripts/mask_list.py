#!/usr/bin/env python3
"""Masks that a metal revision changes."""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

LYP_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
METAL = re.compile(r"^M(\d+)$")
VIA = re.compile(r"^V(\d+)$")


class Unreadable(Exception):
    pass


def read_layer_map(technology):
    """Name of every layer/datatype in the kit's layer properties and its DEF reader map."""
    try:
        tree = ElementTree.parse(technology)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {technology}: {error}")
    names = {}

    # Read the layer properties file that the technology names
    properties = tree.findtext("./layer-properties_file")
    if not properties:
        raise Unreadable(f"{technology} names no layer properties file")
    properties = os.path.join(os.path.dirname(technology), properties.strip())
    try:
        root = ElementTree.parse(properties).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read {properties}: {error}")
    for entry in root.iter("properties"):
        found = SOURCE.match((entry.findtext("source") or "").strip())
        if not found:
            continue
        name = LYP_PREFIX.sub("", entry.findtext("name") or "").strip()
        if name:
            names[(int(found.group(1)), int(found.group(2)))] = name

    # Fill in the layers that only the DEF reader map names
    text = tree.findtext("./reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable(f"{properties} and {technology} name no layer")
    return names, properties


def mask_of(name):
    """Mask name (M1, V1, ...) of a layer name, or the first word for other layers."""
    return re.split(r"[\s.]", name, maxsplit=1)[0]


def classify(names):
    """Split the map into metal and via layers and base layers."""
    metals = [int(METAL.match(mask_of(name)).group(1)) for name in names.values() if METAL.match(mask_of(name))]
    if not metals:
        raise Unreadable("the layer map names no metal layer M<n>")
    first = min(metals)
    routing = set()
    for key, name in names.items():
        mask = mask_of(name)
        if METAL.match(mask) or (VIA.match(mask) and int(VIA.match(mask).group(1)) >= first):
            routing.add(key)
    return routing, first


def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text_string, str(shape.text_trans))
    if shape.is_box() or shape.is_path() or shape.is_polygon() or shape.is_simple_polygon():
        return str(shape.polygon)
    if shape.is_edge():
        return ("edge", str(shape.edge))
    if shape.is_edge_pair():
        return ("edge pair", str(shape.edge_pair))
    return ("other", str(shape))


def array_size(pattern):
    return pattern[4] * pattern[5] if pattern else 1


def summarize(path, top_name):
    """Each cell below the top: own shapes by layer, child placements, and flat shape counts."""
    import klayout.db as db

    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no top cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        raise Unreadable(f"{path} holds top cells beside {top_name}: {', '.join(sorted(others)[:5])}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)

    # Collect the content of each cell
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    order = list(top.called_cells()) + [top.cell_index()]
    cells = {}
    flat = {}
    for index in order:
        cell = layout.cell(index)
        shapes = {}
        for layer_index, key in layers.items():
            container = cell.shapes(layer_index)
            if container.size():
                shapes[key] = collections.Counter(shape_key(shape) for shape in container.each())
        placements = collections.Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            if array.is_complex():
                trans = str(array.cplx_trans)
            else:
                simple = array.trans
                trans = (simple.rot, simple.is_mirror(), simple.disp.x, simple.disp.y)
            pattern = None
            if array.is_regular_array():
                pattern = (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
            placements[(names[array.cell_index], trans, pattern)] += 1
        uses = collections.Counter()
        for (child, _, pattern), count in placements.items():
            uses[child] += count * array_size(pattern)
        cells[cell.name] = {"shapes": shapes, "placements": placements, "uses": uses}

    # Count the shapes of each cell flat, children first
    for index in sorted(order, key=lambda item: layout.cell(item).hierarchy_levels()):
        content = cells[layout.cell(index).name]
        counts = collections.Counter({key: sum(counter.values()) for key, counter in content["shapes"].items()})
        for child, count in content["uses"].items():
            for key, flat_count in flat[child].items():
                counts[key] += flat_count * count
        flat[layout.cell(index).name] = counts
    return {"path": path, "dbu": layout.dbu, "layers": sorted(set(layers.values())), "cells": cells, "flat": flat,
            "top_placements": sum(cells[top_name]["placements"].values())}


def compare(base, revision, top_name):
    """Shapes only in the base and only in the revision, by layer, and the cells whose content differs."""
    memo = {}
    changed_cells = {}

    def difference(name):
        if name in memo:
            return memo[name]
        old, new = base["cells"][name], revision["cells"][name]
        only_base = collections.Counter()
        only_revision = collections.Counter()
        own = False

        # Compare the cell's own shapes
        for key in set(old["shapes"]) | set(new["shapes"]):
            old_shapes = old["shapes"].get(key, collections.Counter())
            new_shapes = new["shapes"].get(key, collections.Counter())
            removed = sum((old_shapes - new_shapes).values())
            added = sum((new_shapes - old_shapes).values())
            only_base[key] += removed
            only_revision[key] += added
            own = own or bool(removed or added)

        # Compare the placements, and the cells that both place
        removed = old["placements"] - new["placements"]
        added = new["placements"] - old["placements"]
        own = own or bool(removed or added)
        shared = collections.Counter(old["uses"])
        for (child, _, pattern), count in removed.items():
            size = array_size(pattern)
            shared[child] -= count * size
            for key, flat_count in base["flat"][child].items():
                only_base[key] += flat_count * size * count
        for (child, _, pattern), count in added.items():
            size = array_size(pattern)
            for key, flat_count in revision["flat"][child].items():
                only_revision[key] += flat_count * size * count
        for child, count in shared.items():
            if count and child in revision["cells"]:
                child_base, child_revision = difference(child)
                for key, flat_count in child_base.items():
                    only_base[key] += flat_count * count
                for key, flat_count in child_revision.items():
                    only_revision[key] += flat_count * count
        if own and name != top_name:
            changed_cells[name] = set(base["flat"][name]) | set(revision["flat"][name])
        memo[name] = (only_base, only_revision)
        return memo[name]

    only_base, only_revision = difference(top_name)
    return only_base, only_revision, changed_cells


def main():
    started = time.time()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the release whose base layers are kept")
    parser.add_argument("--revision", required=True, help="GDS of the metal revision")
    parser.add_argument("--base-name", default="1.4")
    parser.add_argument("--revision-name", default="1.5")
    parser.add_argument("--top", default="otu4_tx")
    parser.add_argument("--technology", help="KLayout technology file of the kit; default the flow's asap7.lyt")
    parser.add_argument("--csv", help="mask list to write")
    parser.add_argument("--jobs", type=int, default=2, help="files read side by side (1 or 2)")
    parser.add_argument("--allowed", nargs="+", help="the only metal and via masks that may change")
    args = parser.parse_args()

    # Read the layer map and both layouts
    try:
        technology = args.technology
        if not technology:
            flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
            technology = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
        layer_names, properties = read_layer_map(technology)
        routing, first_metal = classify(layer_names)
        print(f"mask list: {len(layer_names)} layers in {properties} and the DEF map of {technology}; "
              f"{len(routing)} of them metal and via from M{first_metal} up")
        paths = [args.base, args.revision]
        for path in paths:
            print(f"mask list: reading {path}")
        if args.jobs > 1:
            with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
                base, revision = pool.map(summarize, paths, [args.top] * 2)
        else:
            base, revision = (summarize(path, args.top) for path in paths)
        for name, summary in ((args.base_name, base), (args.revision_name, revision)):
            print(f"mask list: release {name}: {len(summary['cells'])} cells under {args.top}, "
                  f"{summary['top_placements']} placements in it, {len(summary['layers'])} layers, "
                  f"dbu {summary['dbu']:g} um")
        if abs(base["dbu"] - revision["dbu"]) > 1e-12:
            raise Unreadable(f"database units differ: {base['dbu']:g} and {revision['dbu']:g} um")
        unmapped = sorted((set(base["layers"]) | set(revision["layers"])) - set(layer_names))
        if unmapped:
            raise Unreadable("layers not in the kit's map: " + ", ".join(f"{layer}/{datatype}"
                                                                      for layer, datatype in unmapped))
    except (Unreadable, ImportError, OSError) as error:
        print(f"mask list: {error}")
        print("MASK LIST FAIL: not compared")
        return 2
    print(f"mask list: both read in {time.time() - started:.0f} s")

    # Compare the hierarchies
    only_base, only_revision, changed_cells = compare(base, revision, args.top)
    marked = set()
    for name, keys in sorted(changed_cells.items()):
        label = ", ".join(layer_names[key] for key in sorted(keys)) or "no layer"
        print(f"mask list: cell {name} differs, so it counts against {label}")
        marked |= keys

    # Tabulate every layer of the map
    header = ["layer", "gds", f"shapes_{args.base_name}", f"shapes_{args.revision_name}",
              f"only_{args.base_name}", f"only_{args.revision_name}", "differs"]
    rows = []
    for key in sorted(layer_names):
        differs = bool(only_base[key] or only_revision[key]) or key in marked
        rows.append([layer_names[key], f"{key[0]}/{key[1]}", base["flat"][args.top].get(key, 0),
                     revision["flat"][args.top].get(key, 0), only_base[key], only_revision[key],
                     "yes" if differs else "no"])
    print(f"{'layer':20s} {'gds':>7s} {header[2]:>14s} {header[3]:>14s} {header[4]:>12s} {header[5]:>12s} "
          f"{'differs':>7s}")
    for row in rows:
        print(f"{row[0]:20s} {row[1]:>7s} {row[2]:14d} {row[3]:14d} {row[4]:12d} {row[5]:12d} {row[6]:>7s}")
    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        print(f"mask list: wrote {args.csv}")

    # List the masks and judge the base layers
    changed = [key for key, row in zip(sorted(layer_names), rows) if row[6] == "yes"]
    masks = []
    for key in changed:
        if key in routing and mask_of(layer_names[key]) not in masks:
            masks.append(mask_of(layer_names[key]))
    masks.sort(key=lambda mask: (int(mask[1:]), mask[0] == "V"))
    base_layers = [f"{layer_names[key]} ({key[0]}/{key[1]})" for key in changed if key not in routing]
    print(f"mask list: metal and via masks changed: {' '.join(masks) if masks else 'none'}")
    print(f"mask list: compared in {time.time() - started:.0f} s")
    if base_layers:
        print(f"MASK LIST FAIL: base layers differ between release {args.base_name} and {args.revision_name}: "
              f"{', '.join(base_layers)}")
        return 1
    if args.allowed:
        outside = [mask for mask in masks if mask not in args.allowed]
        if outside:
            print(f"MASK LIST FAIL: masks changed beyond {' '.join(args.allowed)}: {', '.join(outside)}")
            return 1
        print(f"mask list: every changed mask is among {' '.join(args.allowed)}")
    print(f"MASK LIST PASS: {len(masks)} metal and via masks change ({', '.join(masks) or 'none'}), "
          f"every base layer as in release {args.base_name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"MASK LIST FAIL: not compared, the script stopped: {type(error).__name__}: {error}")
        sys.exit(2)
