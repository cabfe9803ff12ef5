# holds a routed or final database to the outline, pin, layer, vt, scan chain and port skew targets; exits 1 on any miss
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results build/flow/results/asap7/derrick_mhx/$variant
set target_db [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$results/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "[file dirname $target_db]/2_floorplan.odb"}]
set target_spef [expr {[info exists ::env(TARGET_SPEF)] ? $::env(TARGET_SPEF) : "[file rootname $target_db].spef"}]

set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach row [split [read $file] "\n"] {
    if {[regexp {^([^\s#]+)} $row -> key]} { lappend pending $key }
  }
  close $file
}

set passed 0
set missed 0
set excused 0
set unmeasured 0

# one line per target; a miss listed in signoff/pending is reported but does not fail, a figure that could not be
# computed always fails
proc judge {key title figure limit verdict {counted 1}} {
  upvar #0 pending pending passed passed missed missed excused excused unmeasured unmeasured
  if {$verdict eq "pass"} {
    set status PASS
    incr passed
  } elseif {$verdict eq "miss" && !$counted} {
    set status "MISS (report only)"
  } elseif {$verdict eq "miss" && $key in $pending} {
    set status "MISS (pending $key)"
    incr excused
  } elseif {$verdict eq "miss"} {
    set status MISS
    incr missed
  } else {
    set status "MISS (not computed)"
    incr unmeasured
  }
  puts [format "%-30s %-34s limit %-24s %s" $title $figure $limit $status]
}

proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight])}
}

# fill, decap and tap cells are no logic, so they count neither for utilization nor for the vt mix
proc logic_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

puts "database $target_db"

# utilization at the floorplan
# The netlist that placement starts from, scan flops included, is held to the limit. The synthesized netlist's
# figure, before the scan swap, is printed beside it.
set utilization_limit [limit UTILIZATION_LIMIT 52]
set synthesized_db [file join [file dirname $floorplan_db] 1_synth.odb]
if {[file exists $floorplan_db] && [file exists $synthesized_db]} {
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $synthesized_db
  set synthesized_area 0.0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set synthesized_area [expr {$synthesized_area + [area $inst]}]
  }
  odb::dbDatabase_destroy $synthesized
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set block [[$floorplan getChip] getBlock]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [area $inst]}]
    } elseif {[logic_cell [$inst getMaster]]} {
      set cells [expr {$cells + [area $inst]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  set synthesized [expr {100.0 * $synthesized_area / $core_area}]
  set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
  judge utilization "utilization at the floorplan" \
    "[format %.1f $utilization]% with scan flops ([format %.1f $synthesized]% of the synthesized netlist)" "$utilization_limit% +-1" \
    [expr {abs($utilization - $utilization_limit) <= 1.0 ? "pass" : "miss"}]
  odb::dbDatabase_destroy $floorplan
} else {
  judge utilization "utilization at the floorplan" "$floorplan_db or $synthesized_db missing" "$utilization_limit% +-1" none
}

if {![file exists $target_db]} {
  puts "$target_db is missing"
  puts "targets: $target_db missing, not checked"
  exit 1
}

# slow corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $library/fakeregfile_128x64.lib
read_db $target_db
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# outline
set aspect_limit [limit ASPECT_LIMIT 2.0]
set core [$block getCoreArea]
set ratio [expr {[$core dx] / double([$core dy])}]
judge aspect_ratio "core aspect ratio" \
  "[format %.3f $ratio]:1 ([format %.1f [expr {[$core dx] / double($micron)}]] x [format %.1f [expr {[$core dy] / double($micron)}]] um)" \
  "$aspect_limit:1 +-0.05" [expr {abs($ratio - $aspect_limit) <= 0.05 ? "pass" : "miss"}]

# vt mix over logic cells, tie cells included
set slvt_limit [limit SLVT_LIMIT 35]
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} continue
  incr logic
  if {[string match *_SL [$master getName]]} { incr slvt }
}
if {$logic} {
  set share [expr {100.0 * $slvt / $logic}]
  judge slvt_share "SLVT share of logic cells" "[format %.1f $share]% ($slvt of $logic)" "at most $slvt_limit%" \
    [expr {$share <= $slvt_limit ? "pass" : "miss"}]
} else {
  judge slvt_share "SLVT share of logic cells" "no logic cell" "at most $slvt_limit%" none
}

# pin edges
set north_ports {axi_* clk rst_n aclk_en scan_*}
set south {}
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend off_edge $name
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[string match {p[01]_*} $name]} {
    if {[$box yMin] != [$die yMin]} { lappend off_edge $name }
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  } else {
    set north 0
    foreach pattern $north_ports { if {[string match $pattern $name]} { set north 1 } }
    if {!$north || [$box yMax] != [$die yMax]} { lappend off_edge $name }
  }
}
judge pin_edges "pins on their edges" "[llength $off_edge] off edge [lrange $off_edge 0 2]" "0" \
  [expr {[llength $off_edge] ? "miss" : "pass"}]

set order_file [limit PIN_ORDER_FILE flow/link_pin_order.txt]
set order {}
if {[file exists $order_file]} {
  set file [open $order_file]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
  }
  close $file
}
set placed_order {}
foreach pin [lsort -integer -index 0 $south] { lappend placed_order [lindex $pin 1] }
if {![llength $order]} {
  judge link_pin_order "south pin order" "$order_file empty or missing" "$order_file" none
} elseif {$placed_order eq $order} {
  judge link_pin_order "south pin order" "[llength $placed_order] pins as listed" "$order_file" pass
} else {
  for {set index 0} {[lindex $placed_order $index] eq [lindex $order $index]} {incr index} {}
  judge link_pin_order "south pin order" "pin $index is [lindex $placed_order $index]" "$order_file" miss
  puts "  the list has [lindex $order $index] there, [llength $placed_order] pins placed, [llength $order] listed"
}

# signal layers: routed wires and pin shapes
set limits [open signoff/derrick_mhx.limits.toml]
regexp {top_layer = "(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set highest 0
set routed 0
set above {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set levels {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] { lappend levels [[$shape getTechLayer] getRoutingLevel] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step == $odb::dbWireDecoder_TECH_VIA} {
        lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } else {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      }
    }
  }
  set level [tcl::mathfunc::max 0 {*}$levels]
  set highest [expr {max($highest, $level)}]
  if {$level > $top_level} { lappend above [$net getName] }
}
set highest_name [expr {$highest ? [[[ord::get_db_tech] findRoutingLayer $highest] getName] : "none"}]
if {$routed == 0} {
  judge signal_layers "highest signal layer" "no routed signal net" "$top_layer" none
} else {
  judge signal_layers "highest signal layer" "$highest_name, [llength $above] nets above $top_layer" "$top_layer" \
    [expr {[llength $above] ? "miss" : "pass"}]
  if {[llength $above]} { puts "  above $top_layer: [lrange $above 0 4]" }
}

# scan chains: each on one clock branch, and the chains of a branch within 2% of their mean length
source flow/scan_chains.tcl
set registers_total 0
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} { incr registers_total }
}
set lengths [dict create]
set faults 0
foreach chain [scan_chains $block 32 $registers_total] {
  lassign $chain length branches end
  if {$end eq "" || [llength $branches] != 1 || [lindex $branches 0] eq ""} {
    incr faults
  } else {
    dict lappend lengths [lindex $branches 0] $length
  }
}
if {$faults || [dict size $lengths] == 0} {
  judge scan_chain_length "scan chain balance" "$faults chains broken or across branches" "2% of the mean" none
}
dict for {branch values} $lengths {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set spread [expr {100.0 * max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values]) / $mean}]
  judge scan_chain_length "scan chains on $branch" \
    "[llength $values] of [tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values], [format %.2f $spread]%" \
    "2% of the mean" [expr {$spread <= [limit SCAN_SPREAD_PCT 2.0] ? "pass" : "miss"}]
}

# port registers: the flops a port reaches through buffers and inverters alone
proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc flop {master} {
  regexp {^(SDF|DFF)} [$master getName]
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[repeater [$inst getMaster]] && $depth < 8} {
      lappend found {*}[registers_after [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[flop [$inst getMaster]]} { return [list $inst] }
    if {[repeater [$inst getMaster]] && $depth < 8} {
      return [register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return {}
}

set registers [dict create link {} axi {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {p[01]_*} $name]} {
    set group link
  } elseif {[string match {axi_*} $name] && $name ne "axi_aresetn"} {
    set group axi
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_after $net 0]
  } else {
    set found [register_before $net 0]
  }
  foreach inst $found { dict set registers $group [$inst getName] 1 }
}

# clocks: propagated only when a tree drives the registers, since a bare net to 12,000 sinks gives no latency
set tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[flop $master] || [$master isBlock]} { set tree 0 }
}
if {$tree} { set ::clock_tree_built 1 }
unset -nocomplain ::env(FLOW_SCAN_FREE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/derrick_mhx_func.sdc
if {[file exists $target_spef]} {
  read_spef $target_spef
  puts "parasitics from $target_spef"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement ($target_spef missing)"
}
puts "clocks [expr {$tree ? "propagated through the tree" : "ideal, no clock tree in the database"}]"

set arrivals [dict create link {} axi {}]
foreach pin [get_pins -hierarchical */CLK] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  foreach group {link axi} {
    if {[dict exists $registers $group $name]} { dict lappend arrivals $group [get_property $pin arrival_max_rise] }
  }
}

set skew_limit [limit SKEW_LIMIT 30]
foreach group {link axi} key {port_register_skew axi_register_skew} title {"link port register skew" "AXI port register skew"} {
  set times [dict get $arrivals $group]
  set count [llength $times]
  if {!$count} {
    judge $key $title "no port register found" "$skew_limit ps" none
    continue
  }
  if {!$tree} {
    judge $key $title "$count registers, ideal clocks" "$skew_limit ps" none
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
  set deviation 0.0
  foreach time $times { set deviation [expr {max($deviation, abs($time - $mean))}] }
  judge $key $title "[format %.1f $deviation] ps, $count at mean [format %.1f $mean] ps" "$skew_limit ps" \
    [expr {$deviation <= $skew_limit ? "pass" : "miss"}] [expr {$group eq "link"}]
}

puts "targets: $passed passed, $missed missed, $excused pending, $unmeasured not computed"
if {$missed || $unmeasured} { exit 1 }
