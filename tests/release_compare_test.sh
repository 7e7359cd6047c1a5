#!/usr/bin/env bash
# Release comparison on a bad reference
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
reports=${1:?usage: tests/release_compare_test.sh REPORT_DIR}
reference=$root/release/release_1_3_timing.json
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Shift one insertion by 2.5 ps and one lane spread by 1.2 ps, past both bars
python3 - "$reference" "$work/shifted.json" "$reports" <<'PYTHON' || { echo "RELEASE COMPARE TEST FAIL: cannot write the bad reference"; exit 2; }
import json, sys
reference = json.load(open(sys.argv[1]))
for corner in reference["corners"].values():
    corner["clocks"]["core_clk"]["insertion"] += 2.5
    corner["lanes"]["2"] += 1.2
json.dump(reference, open(sys.argv[2], "w"))
PYTHON

echo "release compare test: the reports against a reference shifted past the bars"
python3 "$root/scripts/release_compare.py" --reports "$reports" --reference "$work/shifted.json" > "$work/out.txt"
status=$?
tail -n 1 "$work/out.txt"
if [ $status -ne 1 ] || ! grep -q "core_clk insertion" "$work/out.txt" || ! grep -q "lane 2 spread" "$work/out.txt"; then
  echo "RELEASE COMPARE TEST FAIL: status $status, not the two misses expected"
  exit 1
fi
echo "RELEASE COMPARE TEST PASS: the comparison fails on a reference 2.5 ps and 1.2 ps off"
