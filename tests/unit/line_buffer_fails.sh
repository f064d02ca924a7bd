#!/bin/bash
# Damaged copies of the line buffer, each of which must fail its unit bench.
# Each copy edits one piece of the source's text, which must occur exactly
# once, or the script fails (so a rewritten source fails here until the
# edits follow it). A copy that does not build, or whose run ends without
# the bench's result line, is neither a pass nor a fail: it counts as a
# result not as expected.
# usage: tests/unit/line_buffer_fails.sh [line buffer source] [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source=$(realpath "${1:-$root/rtl/skd_line_buffer.sv}")
build=$(realpath -m "${2:-$root/build/line_buffer_fails}")
seeds=${SEEDS:-"1 2"}
wrong=0

# a copy of the source with one piece of text replaced
damage() {
  local name=$1
  local old=$2
  local new=$3
  mkdir -p "$build/$name"
  if ! python3 - "$source" "$build/$name/skd_line_buffer.sv" "$old" "$new" <<'EDIT'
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
  if cmp -s "$source" "$build/$name/skd_line_buffer.sv"; then
    echo "FAIL $name: the edited copy equals $source"
    exit 1
  fi
  echo "edited $name:"
  diff "$source" "$build/$name/skd_line_buffer.sv" | sed 's/^/  /'
}

# every seed must fail with a positive count of failed steps
judge() {
  local name=$1
  local seed log result
  rm -f "$build/$name"/sim/seed*.log
  SEEDS="$seeds" "$root/tests/unit/line_buffer.sh" "$build/$name/skd_line_buffer.sv" "$build/$name/sim" \
    > "$build/$name/run.log" 2>&1
  for seed in $seeds; do
    log=$build/$name/sim/seed$seed.log
    if [ ! -f "$log" ]; then
      result=broken
    elif grep -q "steps compared, 0 failed" "$log" && ! grep -qE "%Fatal|%Error|Aborting" "$log"; then
      result=pass
    elif grep -qE "steps compared, [1-9][0-9]* failed" "$log"; then
      result=fail
    else
      result=broken
    fi
    if [ "$result" = fail ]; then
      echo "expected fail: $name seed $seed: $(grep -oE '[0-9]+ steps compared, [0-9]+ failed' "$log")"
      grep -m 1 "error:" "$log" | sed 's/^/  /'
    else
      echo "WRONG $result: $name seed $seed (see $build/$name/run.log)"
      wrong=$((wrong + 1))
    fi
  done
}

# line 1's capture gate held open, as with read_pending[1] stuck at 1
damage capture_open_line_1 "      .enable(read_pending[k])," \
  "      .enable(k == 1 ? 1'b1 : read_pending[k]),"
# the macro half of a read taken one cycle late, with the capture
damage half_late $'      if (access_read[k])\n        read_half[k] <=' \
  $'      if (read_pending[k])\n        read_half[k] <='
# line 1's current word loaded in every cycle
damage current_open_line_1 "      .enable(step_valid && step_slot_end)," \
  "      .enable(k == 1 || (step_valid && step_slot_end)),"
# the top row of the column takes the select of the row below
damage top_row_select "source[step_row_select[r*3 +: 3]]" \
  "source[step_row_select[(r == 0 ? 1 : r)*3 +: 3]]"
# the word completed by a step taken without that step's pixel
damage pack_no_bypass "pack_word[f] <= step_position[f] ? step_pixel : pack[f];" \
  "pack_word[f] <= pack[f];"
# the cascade writes at the packed word's address where the row's last word
# is written in the same step (widths of 10n + 3)
damage cascade_address "k == 1 && step_pack_write ? step_word : step_next_word" \
  "step_pack_write ? step_word : step_next_word"

judge capture_open_line_1
judge half_late
judge current_open_line_1
judge top_row_select
judge pack_no_bypass
judge cascade_address

if [ "$wrong" -ne 0 ]; then
  echo "line_buffer_fails: $wrong results not as expected"
  exit 1
fi
echo "line_buffer_fails: every damaged copy failed with every seed"
