#!/bin/bash
# usage: tests/unit/delay.sh [delay line source] [build folder] [STAGES:BITS ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:-$root/rtl/skd_delay.sv}")
build=$(realpath -m "${2:-$root/build/delay}")
shift 2 2>/dev/null || shift $#
sets=("$@")
if [ ${#sets[@]} -eq 0 ]; then
  # the column, side and marker delays of the top level, a small odd one and the shortest
  sets=(27:87 12:2 4:0 5:3 1:1)
fi
jobs=${JOBS:-2}
seeds=${SEEDS:-"1 2"}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

passed=0
failed=0
mkdir -p "$build"
for set in "${sets[@]}"; do
  stages=${set%%:*}
  bits=${set##*:}
  name=s${stages}_b${bits}
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module delay_tb -GSTAGES="$stages" -GBITS="$bits" \
      --Mdir "$build/$name" "$root/rtl/skd_clock_gate.sv" "$source" "$cells" "$root/tests/unit/delay_tb.sv" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL delay $name: build, see $build/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  # the start state is random, and nothing is compared before the first reset
  for seed in $seeds; do
    log=$build/$name.seed$seed.log
    if "$build/$name/Vdelay_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" \
        < /dev/null > "$log" 2>&1 && grep -q "items compared, 0 failed" "$log"; then
      echo "pass delay $name seed $seed: $(grep -o '[0-9]* items compared' "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL delay $name seed $seed"
      grep -E "error|Fatal|failed" "$log" | head -4
      failed=$((failed + 1))
    fi
  done
done

echo "delay: $passed runs passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
