# setup repair on the placed design
# Ideal clocks still stand, so hold waits for the clock tree.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
