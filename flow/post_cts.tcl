# clock structure and scan order first, then timing repair against budgets that follow the built tree
source [file join [file dirname [info script]] clock_finish.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

repair_timing -setup -repair_tns 100

# hold repair may use the platform's delay cells, which its don't-use list bars with every xp cell; without them
# run route3's tree stage built 17,208 hold buffers as chains of up to seven BUFx2
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect
