# One corner is loaded in each session, as in sign-off's session for that
# corner and in the views' constraints.
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

# The constraints measure the mean arrival of the built tree with the
# procedure that sets the port budgets.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)

set report [open $::env(ARRIVAL_REPORT) w]
foreach clock {clk ring_clk} {
  set registers [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  set mean [mean_clock_arrival $clock]
  puts $report [format "mean_arrival %s %s %.3f" $clock $::env(ARRIVAL_CORNER) $mean]
  puts $report [format "registers %s %s %d" $clock $::env(ARRIVAL_CORNER) $registers]
}
close $report
