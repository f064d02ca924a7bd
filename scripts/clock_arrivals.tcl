# One corner is loaded in each session, as in sign-off's session for that
# corner and in the views' constraints.
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_db $::env(ARRIVAL_DB)
read_spef $::env(ARRIVAL_SPEF)

# The constraints measure the mean arrival of the built tree with the
# procedure that sets the port budgets. The arrival does not depend on the
# period of clk, but the constraints take one, so the session names it.
set ::clock_tree_built 1
set core_period [format %.1f [expr {1000.0 * $::env(ARRIVAL_PERIOD_NS)}]]
read_sdc $::env(ARRIVAL_SDC)

set report [open $::env(ARRIVAL_REPORT) w]
foreach clock {clk ring_clk} {
  set registers [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  set mean [mean_clock_arrival $clock]
  puts $report [format "mean_arrival %s %s %.3f" $clock $::env(ARRIVAL_CORNER) $mean]
  puts $report [format "registers %s %s %d" $clock $::env(ARRIVAL_CORNER) $registers]
}
close $report
