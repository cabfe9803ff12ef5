# clock structure and scan order first, then timing repair against budgets that follow the built tree
source [file join [file dirname [info script]] clock_finish.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect
