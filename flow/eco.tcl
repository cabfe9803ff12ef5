# post-route repair: one ECO round on the detail-routed database, before fill
# Reads 5_2_route_pre_eco.odb (the router's output, kept by flow.mk), extracts the routed wires, repairs slew,
# capacitance and setup against that extraction, lets only new and resized cells move, removes the wires of every
# net whose pins changed or moved, and routes those nets again (global route incrementally, then detailed route).
# Writes 5_2_eco_repaired.odb with the new guides; flow/eco_route.tcl routes it and writes 5_2_route.odb, which the
# flow's fill and final stages then read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]

# parasitics of the routed wires, as the final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
file delete $::env(DESIGN_NAME).totCap

puts "ECO: before repair"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

# each cell's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} continue
  if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every signal net on a new, resized or moved cell go; the router draws them again
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "ECO: $changed_cells cells new, resized or moved; wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# The router runs in a session of its own (flow/eco_route.tcl), without the extraction that this one holds.
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_repaired.odb
