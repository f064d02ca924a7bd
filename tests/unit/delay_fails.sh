#!/bin/bash
# Damaged copies of the delay line, each of which must fail the unit bench,
# and one that scrambles its outputs only where the bench claims nothing,
# which must pass. Two kinds of copy:
# - a wrapper around the module under test (kept under another name) adds the
#   fault at the ports, so these apply to any implementation with these ports;
# - an edit of the circular buffer's source reaches its pointers and row
#   gates; each edit must match its text exactly once, or the script fails
#   (so a source without the circular buffer fails here).
# A copy that does not build, or whose run ends without the bench's result
# line, is neither a pass nor a fail: it counts as a result not as expected.
# usage: tests/unit/delay_fails.sh [delay line source] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:-$root/rtl/skd_delay.sv}")
build=$(realpath -m "${2:-$root/build/delay_fails}")
sets=(27:87 5:3)
seeds=${SEEDS:-"1 2"}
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

# a copy of the source with one piece of text replaced: the text must occur
# exactly once, and the copy must differ from the source
damage() {
  local name=$1
  local old=$2
  local new=$3
  mkdir -p "$build/$name"
  if ! python3 - "$source" "$build/$name/skd_delay.sv" "$old" "$new" <<'EDIT'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
count = text.count(old)
if count != 1:
    sys.exit(f"the text to replace occurs {count} times, not once:\n{old}")
open(target, "w").write(text.replace(old, new))
EDIT
  then
    echo "FAIL $name: the edit of $source did not take place"
    exit 1
  fi
  if cmp -s "$source" "$build/$name/skd_delay.sv"; then
    echo "FAIL $name: the edited copy equals $source"
    exit 1
  fi
  echo "edited $name:"
  diff "$source" "$build/$name/skd_delay.sv" | sed 's/^/  /'
}

# one copy against every parameter set and seed: expect is fail or pass; a
# run is a pass with the bench's line of 0 failed, a fail with a positive
# count of failed items, and broken otherwise (no build, crash, no result)
judge() {
  local name=$1
  local expect=$2
  local set seed log result
  for set in "${sets[@]}"; do
    rm -f "$build/$name/sim/s${set/:/_b}".seed*.log
    "$root/tests/unit/delay.sh" "$build/$name/skd_delay.sv" "$build/$name/sim" "$set" > "$build/$name/$set.log" 2>&1
    for seed in $seeds; do
      log=$build/$name/sim/s${set/:/_b}.seed$seed.log
      if [ ! -f "$log" ]; then
        result=broken
      elif grep -q "items compared, 0 failed" "$log" && ! grep -qE "%Fatal|%Error|Aborting" "$log"; then
        result=pass
      elif grep -qE "items compared, [1-9][0-9]* failed" "$log"; then
        result=fail
      else
        result=broken
      fi
      if [ "$result" = "$expect" ]; then
        echo "expected $result: $name $set seed $seed"
      else
        echo "WRONG $result: $name $set seed $seed (see $build/$name/$set.log)"
        wrong=$((wrong + 1))
      fi
      if [ -f "$log" ]; then
        grep -m 1 "error:" "$log" | sed 's/^/  /'
        grep -E "^delay: [a-z -]+: .* [1-9][0-9]* errors" "$log" | sed 's/^/  /'
      fi
    done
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

# faults inside the circular buffer
damage read_not_reset $'      if (reset)\n        read_row <= LAST_ROW;\n      else if (valid[STAGES-1])\n' \
  $'      if (valid[STAGES-1])\n'
damage read_every_cycle $'      else if (valid[STAGES-1])\n        read_row <=' \
  $'      else\n        read_row <='
damage write_every_cycle $'      else if (in_valid)\n        write_row <=' \
  $'      else\n        write_row <='
damage row_short "LAST_ROW = ROW_BITS'(STAGES - 1);" "LAST_ROW = ROW_BITS'(STAGES - 2);"
damage every_row_written ".enable(in_valid && write_row == ROW_BITS'(r))," ".enable(in_valid),"

judge extra_stage fail
judge dropped_bit fail
judge reset_ignored fail
judge scan_scrambled pass
judge read_not_reset fail
judge read_every_cycle fail
judge write_every_cycle fail
judge row_short fail
judge every_row_written fail

if [ "$wrong" -ne 0 ]; then
  echo "delay_fails: $wrong results not as expected"
  exit 1
fi
echo "delay_fails: every damaged copy failed on every set and seed, and the scrambled scan copy passed"
