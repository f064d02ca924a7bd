source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# line buffer memories
# Sorted by name, consecutive macros are the two halves of one line, first
# the words 0 to 255, and the lines come in cascade order.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if { [llength $macros] == 0 || [llength $macros] % 2 != 0 } {
  utl::error FLW 930 "expected pairs of line buffer macros, found [llength $macros]"
}
set master [[lindex $macros 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# pin channel
# Wide enough for the row halo on both sides and for about five hold buffers
# on each input of both macros at 60% density.
set inputs 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
    incr inputs
  }
}
set buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr { 2 * $inputs * 5 * double([$buffer getWidth]) * [$buffer getHeight] }]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]
set channel [expr { 2 * $halo + round($hold_area / ($macro_height * 0.6)) }]
set channel [expr { (($channel + $site_width - 1) / $site_width) * $site_width }]

# one row along the north edge, centred
# Neighbouring pairs stand back to back, four sites apart: closer, the
# obstructions of the two macros break the M4 spacing rule. A layout may
# stand its first MACRO_WEST_PAIRS pairs on the core's south edge against
# its west edge instead, beside the line buffer's logic, with the row of the
# others centred east of them.
set pairs [expr { [llength $macros] / 2 }]
set west_pairs [expr { [info exists ::env(MACRO_WEST_PAIRS)] ? $::env(MACRO_WEST_PAIRS) : 0 }]
set gap [expr { 4 * $site_width }]
set pair_width [expr { 2 * $macro_width + $channel + $gap }]
set pair_width [expr { (($pair_width + $site_width - 1) / $site_width) * $site_width }]
set west_width [expr { $west_pairs * $pair_width }]
set row_width [expr { ($pairs - $west_pairs) * $pair_width }]
if { $west_width + $row_width > [$core dx] } {
  utl::error FLW 931 "the macro row, [microns [expr { $west_width + $row_width }]] um, is wider than the core"
}
set free [expr { [$core dx] - $west_width - $row_width }]
set row_x [expr { [$core xMin] + $west_width + ($free / 2 / $site_width) * $site_width }]

# pairs face each other across the channel
set mouth_depth [expr { round($hold_area / double($channel + 2 * $halo) / 0.6) }]
for { set pair 0 } { $pair < $pairs } { incr pair } {
  if { $pair < $west_pairs } {
    set x [expr { [$core xMin] + $pair * $pair_width }]
    set y [$core yMin]
    set mouth_lly [expr { $y + $macro_height }]
  } else {
    set x [expr { $row_x + ($pair - $west_pairs) * $pair_width }]
    set y [expr { [$core yMax] - $macro_height }]
    set mouth_lly [expr { $y - $mouth_depth }]
  }
  set first [lindex $macros [expr { 2 * $pair }] 1]
  set second [lindex $macros [expr { 2 * $pair + 1 }] 1]
  set second_x [expr { $x + $pair_width - $gap - $macro_width }]
  set second_x [expr { [$core xMin] + (($second_x - [$core xMin]) / $site_width) * $site_width }]

  $first setOrient MY
  $first setLocation $x $y
  $first setPlacementStatus FIRM
  $second setOrient R0
  $second setLocation $second_x $y
  $second setPlacementStatus FIRM

  # channel and its mouth are left to the hold buffers
  set channel_llx [expr { $x + $macro_width }]
  set blockage [odb::dbBlockage_create $block $channel_llx $y $second_x [expr { $y + $macro_height }]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block [expr { $channel_llx - $halo }] $mouth_lly \
    [expr { $second_x + $halo }] [expr { $mouth_lly + $mouth_depth }]]
  $blockage setSoft

  utl::info FLW 932 "line $pair: [$first getName] MY and [$second getName] R0 at ([microns $x], [microns $y]) um"
}

source $::env(FLOW_DIR)/north_pins.tcl
