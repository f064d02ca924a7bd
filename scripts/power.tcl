# libraries at the typical corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# The constraints take the period of clk in ps from core_period, as each
# sign-off point's mode sets it, so the session never falls back on the
# constraints' own default.
set core_period [format %.1f [expr {1000.0 * $::env(POWER_PERIOD_NS)}]]
read_sdc $::env(POWER_SDC)
set clock_period [get_property [get_clocks clk] period]
if { abs($clock_period - $core_period) > 0.05 } {
  error "clk has a period of $clock_period, not the $core_period ps of POWER_PERIOD_NS"
}

# parasitics
# A stage before routing takes the wires that its placement estimates, with
# the platform's layer values; the routed layout is extracted once, and each
# run's report reads the result.
if { [info exists ::env(POWER_ESTIMATE)] } {
  if { ![info exists ::env(POWER_ACTIVITY)] } {
    exit
  }
  source $::env(POWER_ESTIMATE)
  estimate_parasitics -placement
} elseif { ![file exists $::env(POWER_SPEF)] } {
  define_process_corner -ext_model_index 0 $::env(POWER_RC_RULES)
  extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
  write_spef $::env(POWER_SPEF)
}
if { ![info exists ::env(POWER_ACTIVITY)] } {
  exit
}
if { ![info exists ::env(POWER_ESTIMATE)] } {
  read_spef $::env(POWER_SPEF)
}

# activity of the final netlist's simulation
# The dump holds the design's nets, and each net's activity goes to its pins.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)

# power of each instance, in watts, for the power groups
if { [info exists ::env(POWER_INSTANCES)] } {
  set scene [lindex [sta::scenes] 0]
  set table [open $::env(POWER_INSTANCES) w]
  puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
  foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] \
      $internal $switching $leakage $total] \t]
  }
  close $table
}
