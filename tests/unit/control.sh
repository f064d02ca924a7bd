#!/bin/bash
# Builds and runs the unit benches of the control path with Verilator.
# usage: tests/unit/control.sh [build folder] [bench ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/control/unit}")
shift || true
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(framing axis_out ring status)
fi

rtl=$root/rtl
models=("$root/tb/models/fakeram_256x128.sv" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v")
common=("$rtl/skd_pkg.sv" "$rtl/skd_clock_gate.sv" "$rtl/skd_sync.sv")

declare -A sources
sources[framing]="$rtl/skd_sram.sv $rtl/skd_axis_in.sv $rtl/skd_line_buffer.sv"
sources[axis_out]="$rtl/skd_axis_out.sv"
sources[ring]="$rtl/skd_reset_sync.sv $rtl/skd_crossing.sv $rtl/skd_ring.sv"
sources[status]="$rtl/skd_reset_sync.sv $rtl/skd_axis_in.sv"

passed=0
failed=0

# one run of a bench
check() {
  local name=$1
  local log=$2
  shift 2
  "$build/$bench/V${bench}_tb" "$@" < /dev/null > "$log" 2>&1
  if grep -q '^PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

mkdir -p "$build"
for bench in "${benches[@]}"; do
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${bench}_tb" --Mdir "$build/$bench" \
      "${common[@]}" ${sources[$bench]} "${models[@]}" "$root/tests/unit/${bench}_tb.sv" \
      > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build"
    tail -20 "$build/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi

  case $bench in
    framing)
      python3 "$root/tests/unit/framing_cases.py" "$build/vectors" > "$build/vectors.log" || {
        echo "FAIL framing: vectors"
        failed=$((failed + 1))
        continue
      }
      for case in widths wide malformed; do
        check "framing $case" "$build/$bench/$case.log" "+dir=$build/vectors/$case"
        check "framing $case with stalls" "$build/$bench/${case}_stall.log" "+dir=$build/vectors/$case" +stall=30
      done
      check "framing minimum blanking" "$build/$bench/blanking.log" "+dir=$build/vectors/blanking" +check_ready
      ;;
    axis_out)
      check "output fifo, sink ready" "$build/$bench/ready.log" +ready=100 +rate=100 +expect_full_rate
      check "output fifo, sink stalls" "$build/$bench/stall.log" +ready=40 +rate=100
      check "output fifo, sparse steps" "$build/$bench/sparse.log" +ready=70 +rate=30
      ;;
    ring)
      check "ring" "$build/$bench/ring.log"
      ;;
    status)
      check "status word across core resets" "$build/$bench/status.log"
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
