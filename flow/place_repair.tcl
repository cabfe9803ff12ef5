# setup repair on the placed design, ahead of the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# cells added by the repairs come without supply connections
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
