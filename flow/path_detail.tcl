# Setup paths of a stage at the slow corner, the worst path of each endpoint
# below PATH_SLACK_MAX (ps), written in full with fan-out, load, slew and the
# delay of each stage, for scripts/path_causes.py to group by unit, logic
# depth and cause.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement

report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -slack_max $::env(PATH_SLACK_MAX) -sort_by_slack -fields {fanout cap slew input_pins} -digits 2 \
  > $::env(PATH_REPORT)
report_tns -digits 2
report_wns -digits 2
