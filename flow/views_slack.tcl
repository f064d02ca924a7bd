foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design skd_top
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set report [open $::env(VIEWS_REPORT) w]
puts $report "setup [worst_slack -max]"
puts $report "hold [worst_slack -min]"
close $report
report_checks -path_delay min_max -digits 2
