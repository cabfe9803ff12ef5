# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing -repair_tns 100
detailed_placement
