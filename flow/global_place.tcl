# The scan_en tree is open to sizing again once global placement is done.
set block [ord::get_db_block]
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
foreach net [$block getNets] {
  if { [string match scan_enable_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
