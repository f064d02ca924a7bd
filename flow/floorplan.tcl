source $::env(FLOW_DIR)/geometry.tcl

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
  if { ![scan_excluded [$inst getName]] &&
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

# frozen outline
# DIE_AREA and CORE_AREA are fixed figures of the settings.  The netlist must
# still fill the core to the starting utilization, within half a point.
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_area [expr { ($core_urx - $core_llx) * ($core_ury - $core_lly) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
unset -nocomplain ::env(CORE_UTILIZATION)

set report [open $::env(REPORTS_DIR)/2_floorplan_size.rpt w]
puts $report [format "flip-flops counted as scan twins  %d" $flops]
puts $report [format "cell area                         %.1f um2" $cell_area]
puts $report [format "macro area                        %.1f um2" $macro_area]
puts $report [format "core area                         %.1f um2" $core_area]
puts $report [format "starting utilization              %.2f %%" $utilization]
puts $report "die                               $::env(DIE_AREA)"
puts $report "core                              $::env(CORE_AREA)"
close $report
puts [exec cat $::env(REPORTS_DIR)/2_floorplan_size.rpt]

if { abs($utilization - $::env(START_UTILIZATION)) > 0.5 } {
  utl::error FLW 902 [format "the netlist fills %.2f %% of the frozen core, not %s %% within 0.5" \
    $utilization $::env(START_UTILIZATION)]
}
