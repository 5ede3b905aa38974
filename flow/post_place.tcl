# Setup repair on the legal placement, so that placement is judged on
# repaired paths; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_tns -max
