#!/usr/bin/env python3
"""Stretches of each row under signal wires on the lowest layers, from a routed DEF."""

import argparse
import re
import sys

LAYERS = ("M1", "M2")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def blocked_boxes(path, margin):
    """Boxes in DEF units that the wires and vias of the NETS section take on the lowest layers."""
    boxes = []
    units = None
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            text = line.strip()
            for keyword in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "NEW "):
                at = text.find(keyword)
                if at >= 0:
                    text = text[at + len(keyword):]
                    break
            else:
                continue
            words = text.split()
            if not words or words[0] not in LAYERS:
                continue
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
            points = []
            previous = None
            for x, y in POINT.findall(text[:rect.start()] if rect else text):
                px = previous[0] if x == "*" else int(x)
                py = previous[1] if y == "*" else int(y)
                points.append((px, py))
                previous = (px, py)
            if not points:
                raise ValueError(f"unparsed route line: {line.strip()}")
            if rect:
                x, y = points[0]
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                boxes.append((x + x0, y + y0, x + x1, y + y1))
                continue
            # A via on the path blocks round its point; segments block their length
            if len(points) == 1:
                x, y = points[0]
                boxes.append((x - margin, y - margin, x + margin, y + margin))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                boxes.append((min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin, max(y0, y1) + margin))
    if units is None:
        raise ValueError(f"{path} has no UNITS")
    return units, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--row-height", type=float, default=0.27, help="row height in um")
    parser.add_argument("--margin", type=float, default=0.054, help="clearance round each wire in um")
    parser.add_argument("--out", required=True, help="text file of blocked stretches by row, in um")
    args = parser.parse_args()

    try:
        units, boxes = blocked_boxes(args.def_path, 0)
    except (OSError, ValueError) as error:
        print(f"ROUTE BLOCKAGE FAIL: {error}")
        return 2
    margin = round(args.margin * units)
    height = round(args.row_height * units)
    rows = {}
    for x0, y0, x1, y1 in boxes:
        for row in range((y0 - margin) // height, (y1 + margin) // height + 1):
            rows.setdefault(row, []).append((x0 - margin, x1 + margin))
    merged = {}
    for row, stretches in rows.items():
        stretches.sort()
        joined = [list(stretches[0])]
        for x0, x1 in stretches[1:]:
            if x0 <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], x1)
            else:
                joined.append([x0, x1])
        merged[row] = [[x0 / units, x1 / units] for x0, x1 in joined]
    with open(args.out, "w") as handle:
        handle.write(f"# blocked stretches in um by row of {args.row_height} um: row x0 x1 x0 x1 ...\n")
        for row in sorted(merged):
            handle.write(f"{row} " + " ".join(f"{x0:.3f} {x1:.3f}" for x0, x1 in merged[row]) + "\n")
    print(f"route blockage: {len(boxes)} wire pieces on {', '.join(LAYERS)} over {len(merged)} rows, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
