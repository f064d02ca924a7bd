source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# sign-off's parasitics
read_spef -corner slow $::env(ECO_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF)/parasitics/FF.spef

proc worst_slacks { } {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
lassign [worst_slacks] setup_before hold_before

# new nets alone
# Every cell and net of the release is locked and kept from repair, so hold
# buffers can go only on the nets that the edit stage made. Setup is not
# repaired, since that would resize cells of the release.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if { ![string match pass_through* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [$net isDoNotTouch]
  if { ![string match pass_through* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# Hold buffers can go only on the new nets, so the release's free area is
# blocked around them, as in the edit stage.
source $::env(FLOW_DIR)/eco_sites.tcl
set window {}
foreach net [$block getNets] {
  if { [string match pass_through* [$net getName]] } {
    foreach iterm [$net getITerms] {
      set window [grow_window $window [[$iterm getInst] getBBox]]
    }
  }
}
set blockages [block_free_area $window]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# the round's buffers take freed fill sites where they stand
set inserted {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] } {
    lappend inserted $inst
  }
}
set rerouted {}
foreach inst $inserted {
  set box [$inst getBBox]
  place_near $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact $rerouted $net] < 0 } {
      lappend rerouted $net
    }
  }
}
foreach net $rerouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if { [llength $inserted] > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_bypass_hold_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  if { $violations > 0 } {
    utl::error FLW 936 "the router left $violations violations"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_bypass_hold_antenna.rpt
  filler_placement -prefix ECOGAP_ $::env(FILL_CELLS)
  global_connect
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    lassign [dict get $start_status $name] status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $start_nets $name] } {
    $net setDoNotTouch [dict get $start_nets $name]
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the round's own view of the result
if { [llength $inserted] > 0 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
lassign [worst_slacks] setup_after hold_after
set report [open $::env(REPORTS_DIR)/6_bypass_hold.rpt w]
puts $report [format "hold buffers added        %d, in place of %d fillers" [llength $inserted] [llength $removed_fillers]]
puts $report [format "setup at the slow corner  %8.2f ps before (sign-off's wires), %8.2f ps after" $setup_before $setup_after]
puts $report [format "hold at the fast corner   %8.2f ps before (sign-off's wires), %8.2f ps after" $hold_before $hold_after]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_bypass_hold.rpt]
