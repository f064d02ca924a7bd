#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/datapath
rtl=$root/rtl
jobs=${JOBS:-2}

python3 "$root/tests/unit/gen_vectors.py" --out "$out/vectors" "$@"
mkdir -p "$out/sim"

steer_files="$rtl/skd_sqrt.sv $rtl/skd_recip.sv $rtl/skd_steer.sv"
chain_files="$rtl/skd_tensor.sv $steer_files $rtl/skd_weights.sv $rtl/skd_accumulate.sv $rtl/skd_normalize.sv"

failures=0

bench() {
  local name=$1 top=$2 kernel=$3
  shift 3
  local folder=$out/sim/$name
  local parameters=()
  if [ "$kernel" != none ]; then
    parameters=(-GKERNEL="$kernel")
  fi
  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-WIDTH --Mdir "$folder" \
    --top-module "$top" "${parameters[@]}" "$rtl/skd_pkg.sv" "$@" > "$folder.build.log" 2>&1 \
    || { echo "$name: build failed, see $folder.build.log"; failures=$((failures + 1)); return; }
  if ! "$folder/V$top" +vectors="$out/vectors" > "$folder.log" 2>&1; then
    failures=$((failures + 1))
  fi
  grep -E "passed|error|Fatal" "$folder.log" | head -5
}

bench ram_model ram_model_tb none "$root/tb/models/fakeram_256x128.sv" "$root/tests/unit/ram_model_tb.sv"
bench tensor tensor_tb none "$rtl/skd_tensor.sv" "$root/tests/unit/tensor_tb.sv"
bench steer steer_tb none $steer_files "$root/tests/unit/steer_tb.sv"
bench normalize normalize_tb none "$rtl/skd_normalize.sv" "$root/tests/unit/normalize_tb.sv"
for kernel in 7 5; do
  bench weights_k$kernel weights_tb $kernel "$rtl/skd_weights.sv" "$root/tests/unit/weights_tb.sv"
  bench accumulate_k$kernel accumulate_tb $kernel "$rtl/skd_accumulate.sv" "$root/tests/unit/accumulate_tb.sv"
  bench datapath_k$kernel datapath_tb $kernel $chain_files "$root/tests/unit/datapath_tb.sv"
done

JOBS=$jobs "$root/tests/unit/delay.sh" "$rtl/skd_delay.sv" "$out/sim/delay" || failures=$((failures + 1))
JOBS=$jobs "$root/tests/unit/line_buffer.sh" "$rtl/skd_line_buffer.sv" "$out/sim/line_buffer" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "$failures unit benches failed"
  exit 1
fi
