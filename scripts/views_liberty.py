#!/usr/bin/env python3
import sys

# The clock gates' output arc holds when ENA or SE is high. The timer then
# passes no clock edge through a gate whose SE is held at 1, as scan_en holds
# it in shift, and every register behind the gate goes untimed.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'

text = sys.stdin.read()
count = text.count(CONDITION)
if not count:
    sys.exit("the library has no clock gate condition to take out")
sys.stdout.write(text.replace(CONDITION, ""))
print(f"{count} clock gate conditions taken out", file=sys.stderr)
