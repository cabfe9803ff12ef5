# post-route repair on the detail-routed database, by threshold-voltage swaps alone
# The R, L and SL flavours of an ASAP7 cell share size and pin shapes and differ only in their implant layers, so
# a swap leaves every wire valid and needs no routing. A round of repair with new cells would need the router over
# the whole die again: in run route3 that pass reached 47 GB at 30% of its first iteration.
# A swap under the incremental global router also removes the wires of every net on the cell (122 nets open in
# run route4), so this session only finds the swaps and writes them out; flow/eco_apply.tcl applies them to the
# router's database in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# routed parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}

proc report_state {label} {
  puts "ECO $label: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

report_state "before"
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# a swap marks its nets for the global router, which must hold the design's routes; the guides are not rewritten
global_route -start_incremental

# flavour of a master by its name, and the same cell in another flavour
proc flavour {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} { return "" }
  return $tag
}

proc in_flavour {master tag} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$tag" name
  return [[ord::get_db] findMaster $name]
}

set swaps 0
proc swap {inst tag} {
  set master [in_flavour [$inst getMaster] $tag]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  incr ::swaps
  return 1
}

# setup: the resizer's own swap move, and nothing else
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
report_state "after setup swaps"

# slew: the driver of each pin over its limit goes to the strongest flavour
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [$block findInst [get_property [get_cells -of_objects $driver] full_name]]
    if {$inst ne "NULL" && [flavour [$inst getMaster]] ne "SL"} { swap $inst SL }
  }
}
report_state "after slew swaps"

# hold: cells on failing data paths go to a slower flavour while setup keeps its slack; the path's start and end
# are left alone, since their flavour also sets every other path through them. Paths are read before any swap,
# since a swap invalidates them.
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 1}]
set setup_floor [expr {min([worst_slack -max], $::env(SETUP_SLACK_MARGIN))}]
for {set round 0} {$round < 8 && [worst_slack -min] < $hold_target} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    set names {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      lappend names [get_property [get_cells -of_objects $pin] full_name]
    }
    lappend candidates [lreverse $names]
  }
  set changed 0
  foreach names $candidates {
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set from [flavour [$inst getMaster]]
      set to [dict get {SL L L R R ""} $from]
      if {$to eq ""} continue
      swap $inst $to
      if {[worst_slack -max] < $setup_floor} {
        swap $inst $from
        incr ::swaps -2
      } else {
        incr changed
        break
      }
    }
  }
  if {!$changed} break
}
report_state "after hold swaps"

# every master that changed, the resizer's swaps included
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt w]
set changed_masters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 972 "ECO: $name was added, and a swap round adds no cell"
  }
  if {[dict get $masters_before $name] ne $master} {
    puts $list "$name [dict get $masters_before $name] $master"
    incr changed_masters
  }
}
close $list
utl::info FLW 971 "ECO: $changed_masters threshold-voltage swaps, no cell added or moved"
