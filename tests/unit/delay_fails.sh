#!/bin/bash
# Damaged copies of the delay line, each of which must fail the unit bench,
# and one that scrambles its outputs only where the bench claims nothing,
# which must pass. Each copy keeps the module under test under another name
# behind a wrapper that adds the fault, so the same faults apply to any
# implementation with these ports.
# usage: tests/unit/delay_fails.sh [delay line source] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:-$root/rtl/skd_delay.sv}")
build=$(realpath -m "${2:-$root/build/delay_fails}")
sets=(27:87 5:3)
wrong=0

copy() {
  local name=$1
  local body=$2
  mkdir -p "$build/$name"
  sed -E 's/^module skd_delay\b/module skd_delay_inner/' "$source" > "$build/$name/skd_delay.sv"
  if ! grep -q '^module skd_delay_inner' "$build/$name/skd_delay.sv"; then
    echo "FAIL $name: no module skd_delay in $source"
    exit 1
  fi
  cat >> "$build/$name/skd_delay.sv" <<WRAPPER

module skd_delay #(
  parameter int STAGES = 1,
  parameter int BITS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [(BITS > 0 ? BITS : 1)-1:0] in_data,
  output logic out_valid,
  output logic [(BITS > 0 ? BITS : 1)-1:0] out_data
);
$body
endmodule
WRAPPER
}

# one copy against every parameter set: expect is fail or pass
judge() {
  local name=$1
  local expect=$2
  local set result
  for set in "${sets[@]}"; do
    if "$root/tests/unit/delay.sh" "$build/$name/skd_delay.sv" "$build/$name/sim" "$set" > "$build/$name/$set.log" 2>&1; then
      result=pass
    else
      result=fail
    fi
    if [ "$result" = "$expect" ]; then
      echo "expected $result: $name $set"
    else
      echo "WRONG $result: $name $set"
      wrong=$((wrong + 1))
    fi
    grep -m 1 "error:" "$build/$name/sim/s${set/:/_b}.seed1.log" | sed 's/^/  /'
    grep -E "^delay: [a-z -]+: .* [1-9][0-9]* errors" "$build/$name/sim/s${set/:/_b}.seed1.log" | sed 's/^/  /'
  done
}

copy extra_stage '
  skd_delay_inner #(.STAGES(STAGES + 1), .BITS(BITS)) u_inner (.*);'

copy dropped_bit '
  logic [(BITS > 0 ? BITS : 1)-1:0] inner_data;
  skd_delay_inner #(.STAGES(STAGES), .BITS(BITS)) u_inner (
    .clk(clk), .reset(reset), .scan_en(scan_en), .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_data(inner_data));
  always_comb begin
    out_data = inner_data;
    out_data[$bits(out_data)-1] = 1'"'"'b0;
  end'

copy reset_ignored '
  skd_delay_inner #(.STAGES(STAGES), .BITS(BITS)) u_inner (
    .clk(clk), .reset(1'"'"'b0), .scan_en(scan_en), .in_valid(in_valid), .in_data(in_data),
    .out_valid(out_valid), .out_data(out_data));'

# inverted outputs from an edge with scan_en high up to the next reset, where
# the bench must not look
copy scan_scrambled '
  logic inner_valid;
  logic [(BITS > 0 ? BITS : 1)-1:0] inner_data;
  logic scanned;
  skd_delay_inner #(.STAGES(STAGES), .BITS(BITS)) u_inner (
    .clk(clk), .reset(reset), .scan_en(scan_en), .in_valid(in_valid), .in_data(in_data),
    .out_valid(inner_valid), .out_data(inner_data));
  initial scanned = 1'"'"'b1;
  always_ff @(posedge clk)
    if (scan_en)
      scanned <= 1'"'"'b1;
    else if (reset)
      scanned <= 1'"'"'b0;
  assign out_valid = inner_valid ^ scanned;
  assign out_data = scanned ? ~inner_data : inner_data;'

judge extra_stage fail
judge dropped_bit fail
judge reset_ignored fail
judge scan_scrambled pass

if [ "$wrong" -ne 0 ]; then
  echo "delay_fails: $wrong results not as expected"
  exit 1
fi
echo "delay_fails: every damaged copy failed and the scrambled scan copy passed"
