# The scan_en tree is open to sizing again once global placement is done.
set block [ord::get_db_block]
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
foreach net [$block getNets] {
  if { [string match scan_enable_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# port buffers
# Each port keeps the buffer that placement gave it: later repairs took the
# one of rst_n away, and sign-off wants a buffer at every port that switches.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
    $buffer setDoNotTouch 1
  }
}
