#!/bin/bash
# usage: tests/unit/line_buffer.sh [line buffer source] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:-$root/rtl/skd_line_buffer.sv}")
build=$(realpath -m "${2:-$root/build/line_buffer}")
jobs=${JOBS:-2}
seeds=${SEEDS:-"1 2"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module line_buffer_tb --Mdir "$build/obj" \
    "$root/rtl/skd_pkg.sv" "$root/rtl/skd_clock_gate.sv" "$root/rtl/skd_sram.sv" \
    "$root/tb/models/fakeram_256x128.sv" "$cells" "$source" "$root/tests/unit/line_buffer_tb.sv" \
    > "$build/build.log" 2>&1; then
  echo "FAIL line buffer: build, see $build/build.log"
  exit 1
fi

# memories and registers start random, and unknown read data is random too
for seed in $seeds; do
  log=$build/seed$seed.log
  if "$build/obj/Vline_buffer_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" \
      < /dev/null > "$log" 2>&1 && grep -q "steps compared, 0 failed" "$log"; then
    echo "pass line buffer seed $seed: $(grep -o '[0-9]* steps compared' "$log" | tail -1)"
    passed=$((passed + 1))
  else
    echo "FAIL line buffer seed $seed"
    grep -E "error|Fatal|failed" "$log" | head -4
    failed=$((failed + 1))
  fi
done

echo "line buffer: $passed runs passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
