# post-route repair on the detail-routed database, by threshold-voltage swaps alone: data cells for setup, slew
# and hold, and clock buffers and clock gates for the setup paths that the tree's skew works against and for port
# registers clocked too far from their mean
# The R, L and SL flavours of an ASAP7 cell share size and pin shapes and differ only in their implant layers, so
# a swap leaves every wire valid and needs no routing. A round of repair with new cells would need the router over
# the whole die again: in run route3 that pass reached 47 GB at 30% of its first iteration.
# A swap under the incremental global router also removes the wires of every net on the cell (122 nets open in
# run route4), so this session only finds the swaps and writes them out; flow/eco_apply.tcl applies them to the
# router's database in a session of its own.
# The database is read without global route's saved constraints: those hold the -reference_pin that
# at_mean_arrival chose on global route's tree (run release3: a register clocked 41 ps after the one nearest the mean
# on the routed tree at FF, so that this repair saw +2.1 ps of hold where sign-off saw -8.4 ps). The committed
# constraints are read once the routed parasitics are in, and choose their reference registers on the routed tree,
# as sign-off does. Loading follows the flow's load_design, without its read_sdc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} { source $::env(PLATFORM_DIR)/derate.tcl }
source $::env(PLATFORM_DIR)/setRC.tcl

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
set ::clock_tree_built 1
source $::env(FLOW_SDC)
# a load set after the parasitics is timed wrongly until they are read again
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_pre_eco.spef
}
foreach {clock name} {clk outside aclk axi_side} {
  set words [set $name]
  if {[llength $words] < 4} { utl::error FLW 978 "ECO: the $clock port budgets have no reference register" }
  utl::info FLW 977 "ECO: $clock port budgets count from [get_full_name [lindex $words 3]]"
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

# the database instance of a timer cell; a register's name holds brackets, which findInst would need escaped
proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

# faster and slower flavour of a tag
proc faster {tag} { return [dict get {R L L SL SL ""} $tag] }
proc slower {tag} { return [dict get {SL L L R R ""} $tag] }

# the clock buffers and clock gates above a register's clock pin, nearest first, up to the clock port
proc clock_chain {clock_pin} {
  set chain {}
  set pin $clock_pin
  for {set level 0} {$level < 16} {incr level} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[string match BUF* $ref] || [string match INV* $ref]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      break
    }
    lappend chain $cell
  }
  return $chain
}

# try one swap and keep it only if the check holds
proc try_swap {cell tag check} {
  set inst [db_inst $cell]
  set from [flavour [$inst getMaster]]
  if {$tag eq "" || ![swap $inst $tag]} { return 0 }
  if {[uplevel 1 [list expr $check]]} { return 1 }
  swap $inst $from
  incr ::swaps -2
  return 0
}

# setup: the resizer's own swap move, and nothing else
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
report_state "after setup swaps"

# setup, clock side: a launch clock that comes late or a capture clock that comes early. The launching register's
# clock buffers and gate, nearest first, go to a faster flavour, and the capturing register's nearest buffer to a
# slower one. Where the endpoint is a clock gate's enable, the gate itself comes first, to a faster flavour: its
# enable's setup time is part of the path, and the flavour moves only the registers below it. The gate sits high in
# the tree (run release3: the gate of host 0's request registers was clocked 243 ps before the arbiter register
# that drives its enable), so its enable paths are the ones that the tree's skew shortens most. A swap stays if the
# endpoint gains, the worst setup slack does not fall, and the worst hold slack stays above both its value before
# these swaps and the target below. A round takes one swap on each of the 20 worst endpoints; the rounds end when
# one changes nothing.
set hold_target [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set hold_floor [expr {min([worst_slack -min], $hold_target)}]
for {set round 0} {$round < 12 && [worst_slack -max] < 0} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $end_pin] eq "" || [get_cells -quiet -of_objects $start_pin] eq ""} continue
    set end_slack [get_property $end_pin slack_max]
    set wns [worst_slack -max]
    set check {[get_property $end_pin slack_max] > $end_slack + 0.5 && [worst_slack -max] >= $wns
      && [worst_slack -min] >= $hold_floor}
    set launch_clock [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "name == CLK"]
    set options {}
    set end_cell [get_cells -of_objects $end_pin]
    if {[string match ICG* [get_property $end_cell ref_name]]} {
      lappend options $end_cell faster
    }
    if {$launch_clock ne ""} {
      foreach cell [clock_chain $launch_clock] { lappend options $cell faster }
    }
    set capture_clock [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]
    if {$capture_clock ne ""} {
      foreach cell [lrange [clock_chain $capture_clock] 0 0] { lappend options $cell slower }
    }
    foreach {cell direction} $options {
      set tag [$direction [flavour [[db_inst $cell] getMaster]]]
      if {[try_swap $cell $tag $check]} {
        incr changed
        break
      }
    }
  }
  if {!$changed} break
}
report_state "after clock swaps for setup"

# port registers: the flops on a path from an input or to an output, scan ports included. Sign-off holds each
# within 5% of the period of its clock's mean arrival, at every corner. That mean is the one that the port budgets
# count from (at_mean_arrival in the constraints): over all of the clock's registers, each register's arrival taken
# midway between its early and late latency. In run release3 this round took the late arrival and the mean over the
# port registers alone (447.1 ps at SS, where sign-off's mean was 398.0 ps), and so missed a register 49.5 ps late.
# It now takes both from the constraints' own measure, at each loaded corner. The clock buffers and gate above one
# that comes too late go to a faster flavour, and above one that comes too early to a slower one, nearest first,
# while setup and hold keep their worst slack.
set skew_margin [expr {[info exists ::env(ECO_PORT_SKEW_MARGIN)] ? $::env(ECO_PORT_SKEW_MARGIN) : 10}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} { lappend data_inputs $port }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_cells -quiet -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_registers [get_cells -quiet -of_objects [get_property $path startpoint]]
}
set by_clock [dict create]
foreach cell [lsort -unique [lmap c $port_registers { if {$c eq ""} continue; get_full_name $c }]] {
  # flip-flops only: a clock gate whose enable comes from a port is no port register
  if {![regexp {^(SDF|DFF)} [get_property [get_cells $cell] ref_name]]} continue
  set clock_pin [get_pins -quiet $cell/CLK]
  if {$clock_pin eq ""} continue
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  dict lappend by_clock $clock $clock_pin
}
# {corner ps}: the register's arrival, midway between early and late, as the constraints' measure takes it
proc arrivals {pin clock} {
  # the property brings the timer's arrivals up to date after a swap; the measure reads them as they stand
  get_property $pin arrival_max_rise
  get_property $pin arrival_min_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} { utl::error FLW 976 "ECO: no $clock arrival at [get_full_name $pin]" }
  return [dict map {corner seconds} [dict get $found $clock] { sta::time_sta_ui $seconds }]
}
# the signed distance from the mean at the corner where it is largest
proc offset {pin clock means} {
  set worst 0.0
  dict for {corner time} [arrivals $pin $clock] {
    set off [expr {$time - [dict get $means $corner]}]
    if {abs($off) > abs($worst)} { set worst $off }
  }
  return $worst
}
dict for {clock pins} $by_clock {
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  lassign [::clock_arrival::measure $clock] name all_pins seconds
  set means [dict map {corner value} $seconds { sta::time_sta_ui $value }]
  set reach [expr {$limit - $skew_margin}]
  set late [lmap pin $pins { if {[offset $pin $clock $means] <= $reach} continue; set pin }]
  set early [lmap pin $pins { if {[offset $pin $clock $means] >= -$reach} continue; set pin }]
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, abs([offset $pin $clock $means]))}] }
  utl::info FLW 974 "ECO: [llength $pins] port registers on $clock, mean arrival over its [dict size $all_pins]\
    registers [join [lmap {c t} $means { format "%s %.1f ps" $c $t }] {, }]; worst [format %.1f $worst] ps from it,\
    [llength $late] later and [llength $early] earlier than [format %.1f $reach] ps"
  set wns [worst_slack -max]
  set hold_now [worst_slack -min]
  # a late one gets faster clock cells, an early one slower ones
  foreach pin [concat $late $early] {
    set sign [expr {[offset $pin $clock $means] > 0 ? 1 : -1}]
    set direction [expr {$sign > 0 ? "faster" : "slower"}]
    foreach cell [clock_chain $pin] {
      if {abs([offset $pin $clock $means]) <= $reach} break
      set before [offset $pin $clock $means]
      set tag [$direction [flavour [[db_inst $cell] getMaster]]]
      try_swap $cell $tag {$sign * ($before - [offset $pin $clock $means]) > 0.5 && [worst_slack -max] >= min($wns, 0)
        && [worst_slack -min] >= min($hold_now, $hold_target)}
    }
    utl::info FLW 975 "ECO: [get_full_name $pin] at [format %+.1f [offset $pin $clock $means]] ps from the mean"
  }
}
report_state "after clock swaps for port registers"

# slew: the driver of each pin over its limit goes to the strongest flavour
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL" && [flavour [$inst getMaster]] ne "SL"} { swap $inst SL }
  }
}
report_state "after slew swaps"

# hold: cells on failing data paths go to a slower flavour while setup keeps its slack, the launching register
# last, since its flavour also sets every other path from it; the capturing register is left alone. Paths are read
# before any swap, since a swap invalidates them.
set setup_floor [expr {min([worst_slack -max], $::env(SETUP_SLACK_MARGIN))}]
for {set round 0} {$round < 8 && [worst_slack -min] < $hold_target} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      lappend cells [get_cells -of_objects $pin]
    }
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    set inner [lmap cell $cells { if {$launch ne "" && [get_full_name $cell] eq [get_full_name $launch]} continue; set cell }]
    lappend candidates [concat [lreverse $inner] $launch]
  }
  set changed 0
  foreach cells $candidates {
    foreach cell $cells {
      set inst [db_inst $cell]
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
