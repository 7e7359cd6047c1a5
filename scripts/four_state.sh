#!/usr/bin/env bash
# Four-state reset check of otu4_tx
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
file_list=""
design_file=design.json
out_dir=""
seed=1
time_limit=900

fail_to_run() {
  echo "four_state: cannot run: $*"
  echo "FOUR-STATE FAIL: not simulated"
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 || fail_to_run "--netlist needs a file" ;;
    --files) file_list=${2:-}; shift 2 || fail_to_run "--files needs a file" ;;
    --design) design_file=${2:-}; shift 2 || fail_to_run "--design needs a file" ;;
    --seed) seed=${2:-}; shift 2 || fail_to_run "--seed needs a number" ;;
    --time-limit) time_limit=${2:-}; shift 2 || fail_to_run "--time-limit needs seconds" ;;
    --out) out_dir=${2:-}; shift 2 || fail_to_run "--out needs a folder" ;;
    -h|--help)
      echo "usage: scripts/four_state.sh [--netlist FILE.v] [--files LIST] [--design FILE.json] [--seed N]"
      echo "                             [--time-limit SECONDS] [--out FOLDER]"
      exit 0 ;;
    *) fail_to_run "unknown option $1" ;;
  esac
done

cd "$root" || fail_to_run "no project root"
for tool in timeout python3; do
  command -v "$tool" > /dev/null || fail_to_run "$tool is not installed"
done
[ -x tools/four_state_sim.sh ] || fail_to_run "tools/four_state_sim.sh is missing"

# Pick the design files
if [ -n "$netlist" ]; then
  view=netlist
  [ -f "$netlist" ] || fail_to_run "netlist $netlist not found"
else
  view=rtl
fi
[ -n "$out_dir" ] || out_dir=build/own_checks/four_state/$view
mkdir -p "$out_dir" || fail_to_run "cannot make $out_dir"
list=$out_dir/files.f
: > "$list"

# Kit cell models where they lie, and run-time copies renamed for the LVT and SLVT cells.
# dff.v is left out because it defines three flops of the sequential file again.
[ -n "${FLOW_HOME:-}" ] || fail_to_run "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2> /dev/null)
[ -n "$models" ] || fail_to_run "no cell models in $cell_dir"
[ -f "$cell_dir/empty.v" ] || fail_to_run "$cell_dir/empty.v not found"
for model in $models; do
  echo "$model" >> "$list"
done
echo "$cell_dir/empty.v" >> "$list"
for flavour in L SL; do
  copy=$out_dir/cells_$flavour.v
  for model in $models; do
    awk '/^[[:space:]]*primitive/ { skip = 1 } !skip { print } /^[[:space:]]*endprimitive/ { skip = 0 }' "$model" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
  done > "$copy" || fail_to_run "cannot write $copy"
  echo "$copy" >> "$list"
done

# SRAM models
for model in tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv; do
  [ -f "$model" ] || fail_to_run "SRAM model $model not found"
  echo "$model" >> "$list"
done

# Design files
if [ "$view" = rtl ]; then
  if [ -n "$file_list" ]; then
    [ -f "$file_list" ] || fail_to_run "file list $file_list not found"
    grep -v '^\s*$' "$file_list" > "$list.rtl"
  else
    [ -f "$design_file" ] || fail_to_run "$design_file not found"
    python3 - "$design_file" > "$list.rtl" <<'EOF' || fail_to_run "$design_file has no readable file list"
import json
import sys
design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
EOF
  fi
  while read -r entry; do
    case "$entry" in
      +incdir+*) ;;
      *) [ -f "$entry" ] || fail_to_run "RTL file $entry not found" ;;
    esac
  done < "$list.rtl"
  cat "$list.rtl" >> "$list"
  echo "four_state: RTL, $(grep -vc '^+' "$list.rtl") files, with the kit's cell models"
else
  echo "$netlist" >> "$list"
  echo "four_state: netlist $netlist with the kit's cell models"
fi
[ -f tests/four_state_tb.sv ] || fail_to_run "tests/four_state_tb.sv not found"
echo tests/four_state_tb.sv >> "$list"

# Simulate
log=$out_dir/sim.log
echo "four_state: simulating with seed $seed, limit ${time_limit} s, log $log"
timeout "$time_limit" tools/four_state_sim.sh "$list" four_state_tb "$seed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail_to_run "the simulation passed the limit of ${time_limit} s"
fi
if [ -z "$verdict" ]; then
  fail_to_run "the simulation ended with status $status and no verdict"
fi
detail=${verdict#FOUR-STATE * }
errors=$(sed -n 's/^simulation errors: //p' "$log" | tail -n 1)
[ -n "$errors" ] || fail_to_run "the simulation log has no error count"
if [ "$status" -eq 0 ] && [[ "$verdict" == "FOUR-STATE PASS"* ]]; then
  echo "FOUR-STATE PASS ($view): $detail"
  exit 0
fi
if [[ "$verdict" == "FOUR-STATE PASS"* ]]; then
  echo "four_state: the outputs were known, but the simulation reported errors: $errors"
  echo "FOUR-STATE FAIL ($view): errors in the simulation, simulator status $status"
  exit 1
fi
echo "FOUR-STATE FAIL ($view): $detail, simulator status $status"
exit 1
