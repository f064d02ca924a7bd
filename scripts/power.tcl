# libraries at the typical corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# parasitics
# The routed layout is extracted once, and each run's report reads the
# result.
if { ![file exists $::env(POWER_SPEF)] } {
  define_process_corner -ext_model_index 0 $::env(POWER_RC_RULES)
  extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
  write_spef $::env(POWER_SPEF)
}
if { ![info exists ::env(POWER_ACTIVITY)] } {
  exit
}
read_spef $::env(POWER_SPEF)

# activity of the final netlist's simulation
# The dump holds the design's nets, and each net's activity goes to its pins.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $::env(POWER_REPORT)
report_power -digits 6 >> $::env(POWER_REPORT)
