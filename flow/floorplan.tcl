# netlist as it enters placement
eliminate_dead_logic
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# Each flip-flop counts at the area of its scan twin, which replaces it once
# the floorplan is made, and each macro at its LEF footprint.  Registers of
# the reset synchronizers (SCAN_EXCLUDE) keep their plain flip-flops.
set cell_area 0
set macro_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
    continue
  }
  if { ![string match $::env(SCAN_EXCLUDE) [$inst getName]] &&
    [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin] } {
    set master [$db findMaster $twin]
    if { $master == "NULL" } {
      utl::error FLW 901 "[$inst getName] has no scan twin $twin"
    }
    incr flops
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
}
set cell_area [expr { double($cell_area) / $dbu / $dbu }]
set macro_area [expr { double($macro_area) / $dbu / $dbu }]
set target [expr { ($cell_area + $macro_area) / ($::env(START_UTILIZATION) / 100.0) }]

# grid steps
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set track_m4 [[[$db getTech] findLayer M4] getPitch]
set margin [expr { round($::env(CORE_EDGE_MARGIN) * $dbu) }]
set margin_rows [expr { ($margin + $row_height - 1) / $row_height }]
set margin_sites [expr { ($margin + $site_width - 1) / $site_width }]

# Outline for a die of the given rows: an even count keeps the 3:2 width a
# whole number of sites.  The top margin grows until the core's north edge
# lies on the M4 tracks, where the macros' pins then land.
proc outline { rows } {
  upvar site_width site_width row_height row_height track_m4 track_m4
  upvar margin_rows margin_rows margin_sites margin_sites dbu dbu
  set die_height [expr { $rows * $row_height }]
  set die_width [expr { round($die_height * $::env(DIE_ASPECT_RATIO)) }]
  set top_rows $margin_rows
  while { (($rows - $top_rows) * $row_height) % $track_m4 != 0 } {
    incr top_rows
  }
  set core_rows [expr { $rows - $margin_rows - $top_rows }]
  set core_sites [expr { $die_width / $site_width - 2 * $margin_sites }]
  set core_area [expr { double($core_rows * $row_height) * $core_sites * $site_width / $dbu / $dbu }]
  return [list $die_width $die_height $core_rows $core_sites $core_area]
}

# the outline nearest to the target utilization
set rows [expr { 2 * $margin_rows + 2 }]
while { [lindex [outline [expr { $rows + 2 }]] 4] < $target } {
  incr rows 2
}
if { [lindex [outline [expr { $rows + 2 }]] 4] - $target < $target - [lindex [outline $rows] 4] } {
  incr rows 2
}
lassign [outline $rows] die_width die_height core_rows core_sites core_area

set core_llx [expr { $margin_sites * $site_width }]
set core_lly [expr { $margin_rows * $row_height }]
set core_urx [expr { $core_llx + $core_sites * $site_width }]
set core_ury [expr { $core_lly + $core_rows * $row_height }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr { double($core_llx) / $dbu }] [expr { double($core_lly) / $dbu }] \
  [expr { double($core_urx) / $dbu }] [expr { double($core_ury) / $dbu }]]
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "flip-flops counted as scan twins  %d" $flops]
puts $report [format "cell area                         %.1f um2" $cell_area]
puts $report [format "macro area                        %.1f um2" $macro_area]
puts $report [format "core area                         %.1f um2" $core_area]
puts $report [format "starting utilization              %.2f %%" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $report "die                               $::env(DIE_AREA)"
puts $report "core                              $::env(CORE_AREA)"
close $report
puts [exec cat $::env(REPORTS_DIR)/2_floorplan_size.rpt]
