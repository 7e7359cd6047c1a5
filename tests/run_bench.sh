#!/usr/bin/env bash
# Build and run the top-level testbench and the unit tests
set -euo pipefail

cd "$(dirname "$0")/.."

# Pick the part to run: the default set, the rate runs, the unit tests, or one unit test alone
PART=default
case "${1:-}" in
  --long) PART=long ;;
  --units) PART=units ;;
  --reset-assert) PART=reset_assert ;;
  --lane-bank) PART=lane_bank ;;
  "") ;;
  *) echo "usage: $0 [--long | --units | --reset-assert | --lane-bank]"; exit 2 ;;
esac

BUILD=${BUILD_DIR:-build/tb}
THREADS=${THREADS:-3}
PERIOD_NS=${PERIOD_NS:-1.0}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD/logs"

# Collect sources and runs from design.json
read_design() {
  python3 - "$1" <<'EOF'
import json, sys
design = json.load(open("design.json"))
bench = design.get("bench") or {}
if sys.argv[1] == "rtl":
    print(" ".join(design["files"]))
elif sys.argv[1] == "bench":
    print(" ".join(bench.get("files", [])))
elif sys.argv[1] == "runs":
    for entry in bench.get("plusargs", []):
        print(entry)
EOF
}

BENCH_FILES="tb/otu4_tb_pkg.sv tb/odu_mapper.sv tb/axi_master.sv tb/lane_receiver.sv tb/otu4_tx_tb.sv"
RUNS=(
  "+test=workload +seed=1"
  "+test=average_rate +seed=2"
  "+test=shortfall +seed=3"
  "+test=reset_core +seed=4"
  "+test=reset_axi +seed=5"
  "+test=reset_ser +seed=6"
  "+test=reset_min +seed=7"
  "+test=axi_cases +seed=8"
  "+test=lane_map_errors +seed=9"
  "+test=underrun +seed=10"
  "+test=far_end +seed=11"
  "+test=fas_error_and_id +seed=12"
)

# Rate runs, too long for the sign-off's bench
GAP_MAX_BURST=${GAP_MAX_BURST:-400}
GAP_MAX_EVEN=${GAP_MAX_EVEN:-400}
# The list runs add up gaps that an even source never makes up, so only single gaps are held to
# GAP_MAX_EVEN, each from the state after a reset, at a random block.
LONG_RUNS=(
  "+test=even_rate +seed=21 +frames=60"
  "+test=even_rate +seed=22 +frames=60"
  "+test=even_late_row +seed=23"
  "+test=even_late_row +seed=24"
  "+test=even_late_row +seed=27 +gap=$GAP_MAX_EVEN +gap_max_even=$GAP_MAX_EVEN"
  "+test=even_late_row +seed=28 +gap=$GAP_MAX_EVEN +gap_max_even=$GAP_MAX_EVEN"
  "+test=even_late_row +seed=29 +gap=$GAP_MAX_EVEN +gap_max_even=$GAP_MAX_EVEN"
  "+test=even_late_row +seed=30 +gap=$GAP_MAX_EVEN +gap_max_even=$GAP_MAX_EVEN"
  "+test=backlog_gap +seed=25 +gap_max_burst=$GAP_MAX_BURST"
  "+test=backlog_gap +seed=26 +gap_max_burst=$GAP_MAX_BURST"
)
if [ -f design.json ]; then
  RTL_FILES=$(read_design rtl)
  if [ -n "$(read_design bench)" ]; then
    BENCH_FILES=$(read_design bench)
  fi
  mapfile -t DESIGN_RUNS < <(read_design runs)
  if [ ${#DESIGN_RUNS[@]} -gt 0 ]; then
    RUNS=("${DESIGN_RUNS[@]}")
  fi
else
  RTL_FILES="rtl/otu4_pkg.sv $(ls rtl/*.sv | grep -v otu4_pkg.sv | tr '\n' ' ')"
fi
if [ "$PART" = long ]; then
  RUNS=("${LONG_RUNS[@]}")
fi

# Take the RTL from another folder where RTL_DIR names one
RTL=${RTL_DIR:-rtl}
if [ -n "${RTL_DIR:-}" ]; then
  RTL_FILES=$(echo "$RTL_FILES" | sed "s#\(^\| \)rtl/#\1$RTL_DIR/#g")
  echo "run_bench: RTL from $RTL_DIR"
fi

# Add the SRAM models and the kit cells the wrappers use
EXTRA="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv"
for cells in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v; do
  case " $RTL_FILES " in
    *"$cells"*) ;;
    *) EXTRA="$EXTRA $KIT/$cells" ;;
  esac
done

failed=0
if [ "$PART" = default ] || [ "$PART" = long ]; then
  # Build the bench as sign-off does
  echo "run_bench: building otu4_tx_tb"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    -j "$THREADS" --top-module otu4_tx_tb -Mdir "$BUILD/obj" \
    $RTL_FILES $EXTRA $BENCH_FILES > "$BUILD/logs/build.log" 2>&1 || {
      tail -30 "$BUILD/logs/build.log"
      echo "run_bench: build failed"
      exit 1
    }

  # Run every entry with the core period appended
  total_start=$(date +%s%N)
  for entry in "${RUNS[@]}"; do
    name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/logs/${name//[^A-Za-z0-9_.,=-]/_}.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$BUILD/obj/Votu4_tx_tb" $entry "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
    seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
    last=$(grep -v '^- ' "$log" | tail -1)
    figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ' || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      printf 'run_bench: %-32s PASS %6s s %s\n' "$name" "$seconds" "$figure"
    else
      failed=$((failed + 1))
      printf 'run_bench: %-32s FAIL %6s s (%s)\n' "$name" "$seconds" "$log"
      grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/    /' || true
    fi
  done
  awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN { printf "run_bench: all runs took %.1f s\n", (b - a) / 1e9 }'
fi

if [ "$PART" = default ] || [ "$PART" = units ]; then
  # Lane FIFO unit test at every even depth
  echo "run_bench: building lane_fifo_tb"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$THREADS" --top-module lane_fifo_tb \
    -Mdir "$BUILD/fifo_obj" tests/lane_fifo_tb.sv "$RTL/lane_fifo.sv" "$RTL/sync_cell.sv" "$RTL/clock_gate.sv" \
    "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$BUILD/logs/fifo_build.log" 2>&1 || {
      tail -30 "$BUILD/logs/fifo_build.log"
      echo "run_bench: lane_fifo_tb build failed"
      exit 1
    }
  "$BUILD/fifo_obj/Vlane_fifo_tb" +seed=1 | tee "$BUILD/logs/lane_fifo.log" | grep '^lane_fifo:'
  if ! grep -q '^lane_fifo: 9 passed, 0 failed' "$BUILD/logs/lane_fifo.log"; then
    failed=$((failed + 1))
  fi
fi

# Lane bank unit test, with the bank's own assertions counted rather than stopping the run
if [ "$PART" = default ] || [ "$PART" = units ] || [ "$PART" = lane_bank ]; then
  echo "run_bench: building lane_bank_tb"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    -j "$THREADS" --top-module lane_bank_tb -Mdir "$BUILD/bank_obj" "$RTL/otu4_pkg.sv" tests/lane_bank_tb.sv \
    "$RTL/lane_bank.sv" "$RTL/sram_64x256.sv" tb/models/fakeram7_64x256.sv "$RTL/clock_gate.sv" \
    "$KIT/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$BUILD/logs/bank_build.log" 2>&1 || {
      tail -30 "$BUILD/logs/bank_build.log"
      echo "run_bench: lane_bank_tb build failed"
      exit 1
    }
  start=$(date +%s%N)
  "$BUILD/bank_obj/Vlane_bank_tb" +seed=1 +verilator+error+limit+1000000 > "$BUILD/logs/lane_bank.log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  grep '^lane_bank: .* passed, .* failed' "$BUILD/logs/lane_bank.log" || true
  if grep -q '^lane_bank: 11 passed, 0 failed' "$BUILD/logs/lane_bank.log" && ! grep -q '%Error' "$BUILD/logs/lane_bank.log"; then
    echo "run_bench: lane_bank PASS $seconds s"
  else
    failed=$((failed + 1))
    echo "run_bench: lane_bank FAIL $seconds s ($BUILD/logs/lane_bank.log)"
    grep -m 5 'ERROR\|%Error' "$BUILD/logs/lane_bank.log" | sed 's/^/    /' || true
  fi
fi

# Reset assertion unit test, which looks inside the design
if [ "$PART" = default ] || [ "$PART" = units ] || [ "$PART" = reset_assert ]; then
  echo "run_bench: building reset_assert_tb"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    -j "$THREADS" --top-module reset_assert_tb -Mdir "$BUILD/reset_obj" \
    $RTL_FILES $EXTRA tests/reset_assert_tb.sv > "$BUILD/logs/reset_build.log" 2>&1 || {
      tail -30 "$BUILD/logs/reset_build.log"
      echo "run_bench: reset_assert_tb build failed"
      exit 1
    }
  start=$(date +%s%N)
  "$BUILD/reset_obj/Vreset_assert_tb" +seed=1 > "$BUILD/logs/reset_assert.log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
  grep '^reset_assert:' "$BUILD/logs/reset_assert.log" | tail -2
  if [ "$(grep -v '^- ' "$BUILD/logs/reset_assert.log" | tail -1)" = "RESET ASSERT PASS" ]; then
    echo "run_bench: reset_assert PASS $seconds s"
  else
    failed=$((failed + 1))
    echo "run_bench: reset_assert FAIL $seconds s ($BUILD/logs/reset_assert.log)"
    grep -m 5 'ERROR\|%Error' "$BUILD/logs/reset_assert.log" | sed 's/^/    /' || true
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed failed"
  exit 1
fi
echo "run_bench: all passed"
