# keep-out corner
# One fifth of the die width by one quarter of its height at the core's
# south-east corner, widened outwards to the site and row grid. A layout
# that sets KEEPOUT_SIZE (um) holds a box of that size at the die's
# south-east corner instead, whatever its die. The part inside the core is
# returned.
proc keepout_box { } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  if { [info exists ::env(KEEPOUT_SIZE)] } {
    lassign $::env(KEEPOUT_SIZE) width height
    set llx [expr { [$die xMax] - [dbu $width] }]
    set ury [expr { [$die yMin] + [dbu $height] }]
  } else {
    set llx [expr { [$core xMax] - [$die dx] / 5 }]
    set ury [expr { [$core yMin] + [$die dy] / 4 }]
  }
  set llx [expr { [$core xMin] + (($llx - [$core xMin]) / $site_width) * $site_width }]
  set ury [expr { [$core yMin] + (($ury - [$core yMin] + $row_height - 1) / $row_height) * $row_height }]
  return [list $llx [$core yMin] [$core xMax] $ury]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# registers that keep their plain flip-flops (SCAN_EXCLUDE, a list of patterns)
proc scan_excluded { name } {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
