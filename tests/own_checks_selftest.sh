#!/usr/bin/env bash
# Own checks on their deliberately bad inputs
set -uo pipefail

cd "$(dirname "$0")/.." || exit 2
out=build/own_checks/selftest
mkdir -p "$out" || exit 2
cases=0
wrong=0

# Run one check and demand the exit status and verdict given
expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  cases=$((cases + 1))
  echo "selftest: $name"
  timeout 3600 "$@" > "$out/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "$pattern" "$out/$name.log" | tail -n 1)
  if [ "$status" -eq "$wanted" ] && [ -n "$verdict" ]; then
    echo "  failed as it should, status $status: $verdict"
  else
    echo "  WRONG: status $status, expected $wanted and a line matching '$pattern'; the log ends:"
    tail -n 5 "$out/$name.log" | sed 's/^/    /'
    wrong=$((wrong + 1))
  fi
}

# Four-state simulation
expect four_state_unknown_ready 1 'FOUR-STATE FAIL \(netlist\): 2 of 12 outputs' \
  scripts/four_state.sh --netlist tests/cases/four_state_unknown_ready.v
expect four_state_missing_netlist 2 '^FOUR-STATE FAIL: not simulated' \
  scripts/four_state.sh --netlist tests/cases/no_such_netlist.v

# SLVT share
expect slvt_share_over 1 '^SLVT SHARE FAIL: 37.50% \(3 of 8 cells\)' \
  python3 scripts/slvt_share.py tests/cases/slvt_share_over.def
expect slvt_share_unreadable 2 '^SLVT SHARE FAIL: not measured' \
  python3 scripts/slvt_share.py tests/cases/four_state_unknown_ready.v

# Utilization over the L
expect utilization_over 1 '^UTILIZATION FAIL: 58\.2[0-9]% of the L' \
  python3 scripts/utilization.py tests/cases/utilization_over.def --notch 50 50 100 100
expect utilization_notch 1 '^UTILIZATION FAIL: the die outline' \
  python3 scripts/utilization.py tests/cases/utilization_notch.def --notch 50 50 100 100
expect utilization_missing_def 2 '^UTILIZATION FAIL: not measured' \
  python3 scripts/utilization.py tests/cases/no_such_layout.def

# Clock and lane timing on the routed layout
# Each bad case adds a miss far beyond what the layout itself can show: a 400 ps offset, a 100 ps spread.
layout=${LAYOUT:-build/pnr/final.def}
spef=${SPEF:-build/signoff/otu4_tx/parasitics/SS.spef}
export REPORT_DIR=$out CORNER=SS
expect clock_report_missing_spef 2 'cannot run: parasitics file tests/cases/no_such.spef not found' \
  env LAYOUT=tests/cases/utilization_over.def SPEF=tests/cases/no_such.spef \
  openroad -no_init -exit scripts/clock_report.tcl
expect lane_table_missing_spef 2 'cannot run: parasitics file tests/cases/no_such.spef not found' \
  env LAYOUT=tests/cases/utilization_over.def SPEF=tests/cases/no_such.spef \
  openroad -no_init -exit scripts/lane_table.tcl
if [ -f "$layout" ] && [ -f "$spef" ]; then
  expect clock_report_axi_latency 1 '^CLOCK REPORT FAIL \(SS\): .*axi_clk mean latency [4-9][0-9][0-9]\.[0-9] ps' \
    env LAYOUT="$layout" SPEF="$spef" SDC=tests/cases/clock_report_axi_latency.sdc \
    openroad -no_init -exit scripts/clock_report.tcl
  expect lane_table_heavy_load 1 '^LANE TABLE FAIL \(SS\): .*lane 2 spread [1-9][0-9][0-9]\.[0-9] ps' \
    env LAYOUT="$layout" SPEF="$spef" SDC=tests/cases/lane_table_heavy_load.sdc \
    openroad -no_init -exit scripts/lane_table.tcl
else
  echo "selftest: no routed layout ($layout) with parasitics ($spef)"
  echo "  the bad constraints for clock_report and lane_table were not tried"
  wrong=$((wrong + 1))
fi

# PHY black-box view against the layout's lane pins
if [ -f "$layout" ]; then
  expect phy_view_narrow_lane 1 "check_phy_view: the model lacks 1 of the block's lane pins, first lane3_data\[39\]" \
    python3 tests/check_phy_view.py --def "$layout" --model tests/cases/phy_view_narrow_lane.sv
  expect phy_view_shifted_pin 1 \
    "check_phy_view: 1 PHY pin is off the block pin's M4 track, worst lane2_data\[7\] by \+48\.0 nm \(\+1\.00 tracks\)" \
    python3 tests/check_phy_view.py --def "$layout" --lef tests/cases/phy_view_shifted_pin.lef
  expect phy_view_too_large 1 \
    'check_phy_view: the macro, 118\.800 x 125\.000 um, does not fit the notch, 118\.800 x 118\.800 um' \
    python3 tests/check_phy_view.py --def "$layout" --lef tests/cases/phy_view_too_large.lef
else
  echo "selftest: no routed layout ($layout)"
  echo "  the bad PHY views were not tried"
  wrong=$((wrong + 1))
fi

# Scan chain ends on port flops
expect scan_chain_ends_on_port_flop 1 '^  FAIL  chain 7 end u_lane_tx0\.lane_data\[9\]\S* drives no port but scan_out\[7\] \(\[.lane0_data\[9\].\]\)' \
  python3 tests/check_floorplan.py --scan-only --def tests/cases/scan_port_flop.def
expect scan_chain_starts_on_port_flop 1 '^  FAIL  chain 3 start u_axi_regs\.s_axi_rdata\[5\]\S* drives no port \(\[.s_axi_rdata\[5\].\]\)' \
  python3 tests/check_floorplan.py --scan-only --def tests/cases/scan_port_flop.def

# Cells as placed
expect cell_count_unreadable 2 '^CELL COUNT FAIL: not counted, no COMPONENTS section' \
  python3 scripts/cell_count.py tests/cases/four_state_unknown_ready.v

# Verdict
if [ "$wrong" -eq 0 ]; then
  echo "OWN CHECKS SELFTEST PASS: $cases bad inputs, each failed as it should"
  exit 0
fi
echo "OWN CHECKS SELFTEST FAIL: $wrong of $cases cases did not fail as they should or could not run"
exit 1
