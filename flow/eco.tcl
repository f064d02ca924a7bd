source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# sign-off's parasitics
# The round starts from the wires that sign-off extracted, corner by corner.
read_spef -corner slow $::env(ECO_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF)/parasitics/FF.spef

proc worst_slacks { } {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
lassign [worst_slacks] setup_before hold_before

# Cells that the repair leaves as they are stay where they stand while the
# new and resized ones are legalized.
set masters {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![$inst isFixed] } {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the changed nets, then fill
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the round's own view of the result
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [worst_slacks] setup_after hold_after
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report [format "cells added or resized    %d" $changed]
puts $report [format "setup at the slow corner  %8.2f ps before (sign-off's wires), %8.2f ps after (extracted)" \
  $setup_before $setup_after]
puts $report [format "hold at the fast corner   %8.2f ps before (sign-off's wires), %8.2f ps after (extracted)" \
  $hold_before $hold_after]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
