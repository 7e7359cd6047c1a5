#!/usr/bin/env bash
# Wiring check at V4 and above on known layouts
# Release 1.4's layout against itself must pass, and release 1.5's, which routed its changed nets
# up to M7, must fail.
set -uo pipefail

base=${1:?release 1.4 final DEF}
routed_up=${2:?release 1.5 final DEF}
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=("$platform/asap7_tech_1x_201209.lef")
for vt in R L SL; do
  lefs+=("$platform/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done
failures=0

# Run one case and compare its status and verdict line
expect() {
  local name=$1 wanted=$2 pattern=$3 revision=$4
  echo "upper layers test: $name"
  output=$(python3 "$root/scripts/eco2_wires.py" upper --base "$base" --revision "$revision" --lef "${lefs[@]}" 2>&1)
  status=$?
  verdict=$(grep -E '^UPPER LAYERS (PASS|FAIL)' <<<"$output" | tail -n 1)
  if [ "$status" -eq "$wanted" ] && grep -qE "$pattern" <<<"$verdict"; then
    echo "  status $status as expected: $verdict"
    grep -E 'differ at V4' <<<"$output" | sed 's/^/  /'
  else
    echo "  WRONG: status $status, expected $wanted and '$pattern'; the output ends:"
    tail -n 5 <<<"$output" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

expect "release 1.4 against itself" 0 '^UPPER LAYERS PASS' "$base"
expect "release 1.5, routed up to M7" 1 '^UPPER LAYERS FAIL' "$routed_up"
if [ $failures -gt 0 ]; then
  echo "UPPER LAYERS TEST FAIL: $failures cases did not end as they should"
  exit 1
fi
echo "UPPER LAYERS TEST PASS: the check passes on an unchanged layout and fails on release 1.5's"
