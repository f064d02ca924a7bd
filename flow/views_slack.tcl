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

# mean clock arrival at the flip-flops, to which the SoC balances its tree
# The SRAMs are clocked early on purpose and are left out. The early and late
# arrivals carry the 5% derates in opposite senses, so their mean is the
# arrival without derate.
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if { [get_property $cell is_memory] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr { $total + ($early + $late) / 2.0 }]
    incr count
  }
  if { $count > 0 } {
    puts $report [format "arrival %s %.4f %d" $clock [expr { $total / $count }] $count]
  }
}
close $report
report_checks -path_delay min_max -digits 2
