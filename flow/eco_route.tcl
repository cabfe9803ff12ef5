# detailed route of the post-route repair round (flow/eco.tcl), in a session without extracted parasitics
# Reads 5_2_eco_repaired.odb, whose touched nets have new global-route guides and no wires, and writes 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_repaired.odb 5_1_grt.sdc

# fewer router threads than the flow's 8 (ECO_ROUTE_THREADS, flow.mk): at 8 this pass over the routed die reached
# 47.4 GB, the machine's memory, at 30% of its first pass and was killed; each thread holds a region of its own
set_thread_count $::env(ECO_ROUTE_THREADS)

# the round's router passes: ECO_ROUTE_END_ITERATION (flow.mk), since each pass over the whole die's violations
# takes about half an hour
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
