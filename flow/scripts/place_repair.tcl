# Setup repair after detailed placement

# Repair setup at both corners on placement parasitics, then legalize again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
