foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# The platform gives M8 and M9 no resistance, and the power report stops on
# that. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
read_vcd -nets -scope $::env(VIEWS_SCOPE) $::env(VIEWS_ACTIVITY)

set report [open $::env(VIEWS_REPORT) w]
puts $report "Power of skd_top, $::env(VIEWS_TITLE)"
puts $report ""
puts $report "Of the groups below, Sequential is the registers, Combinational the logic,"
puts $report "Clock the clock tree with its gates, and Macro the twelve SRAMs. The SRAM"
puts $report "figures are estimates, because the SRAM has a typical view only and an"
puts $report "abstract model."
puts $report ""
close $report
report_activity_annotation >> $::env(VIEWS_REPORT)
report_power -digits 6 >> $::env(VIEWS_REPORT)
