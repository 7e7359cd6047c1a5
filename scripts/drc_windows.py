#!/usr/bin/env python3
"""DRC window coverage

Finds the windows that each sign-off DRC run drew, from the window layouts that the run
leaves in its drc folder, and counts the windows covered by the runs together.
"""
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# The sign-off deck cuts the die's bounding box into a grid of windows, 24 by 24 here.
GRID = 24
# Cell outlines (the kit's boundary layer) locate a window; the die's own boundary is left out.
CELL_LAYER = (100, 0)
DIE_LAYER = (235, 0)
# A window layout holding less cell area than this is only the margin of a window beside it
SLIVER_UM2 = 2.0
MARGIN_UM = 2.5


def window_of(path, pitch, notch):
    """Grid column and row of one window layout, or None where it holds no cell.

    A window layout also holds the whole cells that overlap a margin round it, so the
    window is the grid square that holds the largest area of cell outlines. A layout with
    only a sliver of cells beside the notch is one of the notch's windows, which hold no
    layout of their own.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(*CELL_LAYER)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index)).merged()
    if region.is_empty():
        return None
    box = region.bbox().to_dtype(layout.dbu)
    scale = 1.0 / layout.dbu
    best = None
    for column in range(max(0, int(box.left // pitch)), min(GRID, int(box.right // pitch) + 1)):
        for row in range(max(0, int(box.bottom // pitch)), min(GRID, int(box.top // pitch) + 1)):
            square = db.Box(int(round(column * pitch * scale)), int(round(row * pitch * scale)),
                            int(round((column + 1) * pitch * scale)), int(round((row + 1) * pitch * scale)))
            area = (region & db.Region(square)).area()
            if best is None or area > best[0]:
                best = (area, column, row)
    _, column, row = best
    sliver = region.area() * layout.dbu * layout.dbu < SLIVER_UM2
    if sliver:
        for next_column, next_row in ((column + 1, row), (column, row + 1), (column + 1, row + 1)):
            if (next_column, next_row) in notch and box.right > next_column * pitch - MARGIN_UM \
                    and box.top > next_row * pitch - MARGIN_UM:
                return next_column, next_row
    return column, row


def die_side(path):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*DIE_LAYER)
    if index is None:
        raise RuntimeError(f"{path} has no die boundary on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
    parser.add_argument("--notch", type=float, default=118.8,
                        help="lower-left corner of the notch, in um, whose windows hold no layout")
    parser.add_argument("--json", help="write the windows of each run here")
    args = parser.parse_args()

    # Read each run's note and windows
    covered = {}
    listing = {}
    pitch = None
    for run in args.runs:
        report = os.path.join(run, "report.json")
        try:
            with open(report) as handle:
                data = json.load(handle)
            check = data["checks"]["drc"]
        except (OSError, KeyError, ValueError) as error:
            print(f"DRC WINDOWS FAIL: cannot read the drc check of {report}: {error}")
            return 2
        notes = [note for note in check.get("notes", []) if "windows" in note]
        found = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        found = [match for match in found if match]
        if len(found) != 1:
            print(f"DRC WINDOWS FAIL: {report} gives no window count")
            return 2
        drawn, total = int(found[0].group(1)), int(found[0].group(2))
        if total != GRID * GRID:
            print(f"DRC WINDOWS FAIL: {report} counts {total} windows, not {GRID * GRID}")
            return 2
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(files) != drawn:
            print(f"DRC WINDOWS FAIL: {run} says {drawn} windows but holds {len(files)} window layouts")
            return 2
        if pitch is None:
            width, height = die_side(files[0])
            pitch = width / GRID
            notch = {(column, row) for column in range(GRID) for row in range(GRID)
                     if column * pitch >= args.notch - 1e-6 and row * pitch >= args.notch - 1e-6}
        windows = set()
        for path in files:
            window = window_of(path, pitch, notch)
            if window is None:
                print(f"DRC WINDOWS FAIL: {path} holds no cell, so its place is unknown")
                return 2
            windows.add(window)
        # Windows over an SRAM hold only a few cells at their edge and can look alike, so such
        # layouts count once, and the coverage is a lower bound.
        alike = drawn - len(windows)
        if alike:
            print(f"drc windows: {run}: {drawn} window layouts map to {len(windows)} distinct windows; "
                  f"{alike} could not be told apart and count once")
        status = check.get("status")
        new = len(windows - set(covered))
        for window in windows:
            covered.setdefault(window, run)
        listing[run] = sorted(windows)
        print(f"drc windows: {run}: {drawn} windows, {new} new, check {status}, "
              f"{check['figures']['drc_violations']['value']} markers judged")

    # Count the windows of the L and of the notch
    layout_windows = GRID * GRID - len(notch)
    in_notch = len(set(covered) & notch)
    on_l = len(covered) - in_notch
    print(f"drc windows: {len(covered)} of {GRID * GRID} windows drawn ({100.0 * len(covered) / (GRID * GRID):.1f}%); "
          f"{on_l} of the L's {layout_windows} ({100.0 * on_l / layout_windows:.1f}%), "
          f"{in_notch} of the notch's {len(notch)}, which hold no layout")
    missing = sorted(set((column, row) for column in range(GRID) for row in range(GRID)) - notch - set(covered))
    if missing:
        print(f"drc windows: not drawn on the L: {' '.join(f'{column},{row}' for column, row in missing)}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({run: [list(window) for window in windows] for run, windows in listing.items()}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
