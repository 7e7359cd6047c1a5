#!/usr/bin/env bash
# Mask list on small layouts with known changes
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write a small layout of two cells and a via, and copies of it with one change each
"$python" - "$work" <<'PYTHON' || { echo "MASK LIST TEST FAIL: cannot write the small layouts"; exit 2; }
import sys
import klayout.db as db

folder = sys.argv[1]


def build(change=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {name: layout.layer(number, datatype) for name, number, datatype in
             [("active", 11, 0), ("gate", 7, 0), ("m1", 19, 0), ("v1", 21, 0), ("m2", 20, 0), ("m4_label", 40, 2),
              ("unmapped", 250, 0)]}
    top = layout.create_cell("otu4_tx" if change != "top_renamed" else "otu4_rx")

    # Draw a small cell and a via
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(layer["active"]).insert(db.Box(0, 280, 864, 1000))
    inverter.shapes(layer["gate"]).insert(db.Box(380, 0, 464, 1080))
    m1_top = 1000 if change != "cell_m1_changed" else 1040
    inverter.shapes(layer["m1"]).insert(db.Box(100, 140, 172, m1_top))
    via = layout.create_cell("VIA_VIA12")
    via.shapes(layer["m1"]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer["v1"]).insert(db.Box(-36, -36, 36, 36))
    via.shapes(layer["m2"]).insert(db.Box(-36, -36, 36, 36))

    # Place them and route between them
    for column in range(8):
        x = column * 1296 + (432 if change == "cell_moved" and column == 3 else 0)
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.R0, x, 0)))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x + 136, 500)))
    if change == "via_added":
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(10504, 500)))
    end = 9208 if change != "m2_moved" else 9352
    top.shapes(layer["m2"]).insert(db.Path([db.Point(136, 500), db.Point(end, 500)], 72))
    top.shapes(layer["m4_label"]).insert(db.Text("odu_valid", db.Trans(0, 500)))
    if change == "active_added":
        top.shapes(layer["active"]).insert(db.Box(9600, 280, 10000, 1000))
    if change == "unmapped_layer":
        top.shapes(layer["unmapped"]).insert(db.Box(0, 0, 100, 100))
    layout.write(f"{folder}/{change or 'base'}.gds")


for change in [None, "same", "m2_moved", "via_added", "active_added", "cell_moved", "cell_m1_changed",
               "unmapped_layer", "top_renamed"]:
    build(change)
PYTHON
printf 'not a GDS file\n' > "$work/unreadable.gds"
echo "mask list test: small layouts written in $work"

# Run the list on one copy against the base, and demand the status and verdict given
failures=0
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  echo "mask list test: $name"
  "$python" "$root/scripts/mask_list.py" --base "$work/base.gds" --revision "$work/$name.gds" \
    --csv "$work/$name.csv" "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "$pattern" "$work/$name.log" | tail -n 1)
  if [ "$status" -eq "$wanted" ] && [ -n "$verdict" ]; then
    echo "  status $status as expected: $verdict"
  else
    echo "  WRONG: status $status, expected $wanted and a line matching '$pattern'; the log ends:"
    tail -n 5 "$work/$name.log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

expect same 0 '^MASK LIST PASS: 0 metal and via masks change \(none\)'
expect m2_moved 0 '^MASK LIST PASS: 1 metal and via masks change \(M2\)' --jobs 1
expect via_added 0 '^MASK LIST PASS: 3 metal and via masks change \(M1, V1, M2\)'
expect via_added 0 '^MASK LIST PASS: 3 metal and via masks change \(M1, V1, M2\)' --allowed M1 V1 M2
expect via_added 1 '^MASK LIST FAIL: masks changed beyond M1 M2: V1$' --allowed M1 M2
expect active_added 1 '^MASK LIST FAIL: base layers differ .*: Active drawing \(11/0\)$'
expect cell_moved 1 '^MASK LIST FAIL: base layers differ .*: Gate drawing \(7/0\), Active drawing \(11/0\)$'
expect cell_m1_changed 1 '^MASK LIST FAIL: base layers differ .*: Gate drawing \(7/0\), Active drawing \(11/0\)$'
expect unmapped_layer 2 '^mask list: layers not in the kit.s map: 250/0$'
expect top_renamed 2 '^mask list: .*top_renamed\.gds has no top cell otu4_tx$'
expect unreadable 2 '^mask list: cannot read .*unreadable\.gds'

# Check the counts written for the hand-off
echo "mask list test: counts in the list of via_added"
row=$(grep '^M1 drawing,' "$work/via_added.csv")
if [ "$row" != "M1 drawing,19/0,16,17,0,1,yes" ]; then
  echo "  WRONG: M1 row '$row', expected 'M1 drawing,19/0,16,17,0,1,yes'"
  failures=$((failures + 1))
else
  echo "  $row"
fi

if [ "$failures" -ne 0 ]; then
  echo "MASK LIST TEST FAIL: $failures cases did not end as they should"
  exit 1
fi
echo "MASK LIST TEST PASS: the list passes on an identical copy and on metal changes, and fails on base layers"
