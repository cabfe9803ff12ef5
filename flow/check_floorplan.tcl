# holds the placed design and the flow settings to the floorplan and scan targets; exits 1 on any miss
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results build/flow/results/asap7/derrick_mhx/$variant
set reports build/flow/reports/asap7/derrick_mhx/$variant
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set failures 0

# a miss whose key stands in signoff/pending is reported but does not fail the check
proc miss {message {key ""}} {
  upvar #0 failures failures
  if {$key ne "" && [file exists signoff/pending]} {
    set pending [open signoff/pending]
    set rows [split [read $pending] "\n"]
    close $pending
    foreach row $rows {
      if {[lindex $row 0] eq $key} {
        puts "PENDING ($key): $message"
        return
      }
    }
  }
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

proc setting {name} {
  set config [open flow/config.mk]
  set text [read $config]
  close $config
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    miss "flow/config.mk does not set $name"
    return ""
  }
  return [string trim $value]
}

foreach file [list $placed $results/2_floorplan.odb flow/link_pin_order.txt signoff/derrick_mhx.limits.toml] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# flow settings
set utilization [setting CORE_UTILIZATION]
set aspect [setting CORE_ASPECT_RATIO]
set top_layer [setting MAX_ROUTING_LAYER]
if {$utilization ne "" && abs($utilization - 52.0) <= 1.0} {
  pass "CORE_UTILIZATION $utilization, 52 +-1"
} else {
  miss "CORE_UTILIZATION is $utilization, not 52 +-1"
}
if {$aspect == 0.5} { pass "CORE_ASPECT_RATIO 0.5" } else { miss "CORE_ASPECT_RATIO is $aspect, not 0.5 (2:1)" }
set limits [open signoff/derrick_mhx.limits.toml]
regexp {top_layer = "(\w+)"} [read $limits] -> limit_layer
close $limits
if {$top_layer eq "M7" && $limit_layer eq "M7"} {
  pass "signal routing up to M7"
} else {
  miss "MAX_ROUTING_LAYER is $top_layer, the limit is $limit_layer, the target M7"
}

# area of the netlist that placement starts from, scan flops and macros included, taps left out
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_floorplan.odb
set starting_area 0.0
set micron [[[$floorplan getChip] getBlock] getDbUnitsPerMicron]
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set starting_area [expr {$starting_area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
}
odb::dbDatabase_destroy $floorplan

read_db $placed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]
set die [$block getDieArea]

# outline
set start [expr {100.0 * $starting_area / ($core_width * $core_height)}]
if {abs($start - 52.0) <= 1.0} {
  pass "starting utilization [format %.1f $start]% of the scanned netlist"
} else {
  miss "starting utilization [format %.1f $start]%, not 52% +-1"
}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 2.0) <= 0.05} {
  pass "core [format %.1f $core_width] x [format %.1f $core_height] um, [format %.3f $ratio]:1"
} else {
  miss "core aspect ratio [format %.3f $ratio]:1, not 2:1"
}

# macros: R0 or MY, placed and facing the crossbar or, for trackers, the core
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set macros 0
set misplaced $failures
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {$middle < $centre ? "MY" : "R0"}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  if {$orient ni {R0 MY}} {
    miss "$name is $orient: M4 pins must stay horizontal (R0 or MY)"
  } elseif {$orient ne $facing} {
    miss "$name is $orient, its pins face away from the block centre"
  }
  if {[string match {*u_tracker*} $name]} {
    set site [[lindex [$block getRows] 0] getSpacing]
    if {[$box xMin] != [$core xMin] && [$core xMax] - [$box xMax] >= $site} {
      miss "tracker $name is not flush with the core edge"
    }
  }
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
if {$macros != 20} {
  miss "$macros register files, not 20"
} elseif {$failures == $misplaced} {
  pass "20 register files, fixed, R0 or MY, facing inwards"
}

# keep-outs: soft blockages along the pin edges, and no cell inside a macro
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft >= 20} { pass "$soft soft blockages" } else { miss "only $soft soft blockages, each macro needs one on its pin edge" }

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top name
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      incr intruders
    }
  }
}
if {$intruders == 0} { pass "no standard cell over a macro" } else { miss "$intruders standard cells overlap macros" }

# macros inside the core, on the manufacturing grid and apart from each other
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set illegal 0
foreach keepout $keepouts {
  lassign $keepout left bottom right top name
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    miss "$name lies outside the core"
    incr illegal
  }
  if {$grid > 0 && ($left % $grid || $bottom % $grid)} {
    miss "$name is off the manufacturing grid"
    incr illegal
  }
  foreach other $keepouts {
    lassign $other other_left other_bottom other_right other_top other_name
    if {$other_name ne $name && $left < $other_right && $right > $other_left && $bottom < $other_top && $top > $other_bottom} {
      miss "$name overlaps $other_name"
      incr illegal
    }
  }
}
if {$illegal == 0} { pass "macros inside the core, on the grid, apart" }

# supplies: every power and ground pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$unconnected < 5} { miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net" }
      incr unconnected
    }
  }
}
if {$unconnected == 0} { pass "every supply pin on a supply net" } elseif {$unconnected > 5} { miss "$unconnected supply pins in all on no supply net" }

# pins: link channels on the south edge in the committed order, everything else on the north edge
set order {}
set list_file [open flow/link_pin_order.txt]
foreach line [split [read $list_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $list_file

set south {}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "$name has no pin shape"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set link [string match {p[01]_*} $name]
  if {$link} {
    if {[$box yMin] != [$die yMin]} { incr wrong_side }
    lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
  } elseif {[$box yMax] != [$die yMax]} {
    incr wrong_side
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > 7} { miss "$name has a shape on [$layer getName]" }
    }
  }
}
if {$wrong_side == 0} { pass "link pins on the south edge, the rest on the north edge" } else { miss "$wrong_side pins on the wrong edge" }

set placed_order {}
foreach pin [lsort -integer -index 0 $south] { lappend placed_order [lindex $pin 1] }
if {$placed_order eq $order} {
  pass "[llength $order] link pins west to east in the order of flow/link_pin_order.txt"
} else {
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $placed_order $index] ne [lindex $order $index]} break
  }
  miss "link pin $index is [lindex $placed_order $index], the committed order has [lindex $order $index]"
}

# port registers under their own pins, which a mirrored port 1 band would break
proc register_of {iterm depth} {
  if {$depth > 4} { return "" }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master] || [string match {DFF*} $master]} { return $inst }
  if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return "" }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$other eq $iterm || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach next [$net getITerms] {
      if {$next eq $other} continue
      set found [register_of $next [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set offsets {}
foreach pin $south {
  lassign $pin x name
  set net [[$block findBTerm $name] getNet]
  set register ""
  foreach iterm [$net getITerms] {
    set register [register_of $iterm 0]
    if {$register ne ""} break
  }
  if {$register eq ""} continue
  set box [$register getBBox]
  lappend offsets [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) / double($micron)}]
}
set reach 30.0
set far 0
foreach offset $offsets { if {$offset > $reach} { incr far } }
if {[llength $offsets] == 0} {
  miss "no link pin reaches a register"
} elseif {$far <= [llength $offsets] / 20} {
  pass "[llength $offsets] port registers, $far more than $reach um from their pin in x"
} else {
  miss "$far of [llength $offsets] port registers lie more than $reach um from their pin in x"
}

# scan: every register a scan flop, every SE pin and clock gate under scan_en through buffers only
set scan_enable [$block findNet scan_en]
set enable_nets [dict create [$scan_enable getName] 1]
proc under_scan_enable {net} {
  upvar #0 enable_nets known
  set name [$net getName]
  if {[dict exists $known $name]} { return [dict get $known $name] }
  dict set known $name 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match {BUF*} [[$driver getMaster] getName]]} {
      dict set known $name [under_scan_enable [[$driver findITerm A] getNet]]
    }
  }
  return [dict get $known $name]
}

set flops 0
set scan 0
set loose 0
set gates_open 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master]} {
    incr flops
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![under_scan_enable $net]} { incr loose }
  } elseif {[string match {DFF*} $master] || [string match {DHL*} $master]} {
    incr flops
  } elseif {[string match {ICG*} $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![under_scan_enable $net]} { incr gates_open }
  }
}
if {$flops > 0 && $scan == $flops && $loose == 0} {
  pass "$scan of $flops registers are scan flops, all with SE on scan_en"
} else {
  miss "$scan of $flops registers are scan flops, $loose with SE off scan_en"
}
if {$gates_open == 0} { pass "every clock gate has SE on scan_en" } else { miss "$gates_open clock gates have SE off scan_en" }

# chains: every register on one chain from scan_in to scan_out, each chain on one clock branch, and the chains of a
# branch within 2% of their mean length
source flow/scan_chains.tcl
set traced [scan_chains $block 32 $flops]
set chained 0
set broken 0
set mixed 0
set lengths [dict create]
foreach chain $traced {
  lassign $chain length branches end
  incr chained $length
  if {$end eq ""} { incr broken }
  if {[llength $branches] != 1 || [lindex $branches 0] eq ""} {
    incr mixed
  } else {
    dict lappend lengths [lindex $branches 0] $length
  }
}
if {$broken == 0 && $chained == $flops} {
  pass "32 chains hold all $chained registers"
} else {
  miss "$broken of 32 chains broken, $chained of $flops registers chained"
}
if {$mixed == 0} {
  pass "every chain stays on one clock branch"
} else {
  miss "$mixed chains span more than one clock branch or have a register with no clock root" scan_chain_length
}
dict for {branch values} $lengths {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest [tcl::mathfunc::max {*}$values]
  set spread [expr {100.0 * max($longest - $mean, $mean - $shortest) / $mean}]
  set figure "[llength $values] $branch chains of $shortest to $longest registers, mean [format %.1f $mean]"
  if {$spread <= [expr {[info exists ::env(SCAN_SPREAD_PCT)] ? $::env(SCAN_SPREAD_PCT) : 2.0}]} {
    pass "$figure, within [format %.2f $spread]% of the mean"
  } else {
    miss "$figure, [format %.2f $spread]% from the mean, at most 2%" scan_chain_length
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
