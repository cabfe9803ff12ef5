foreach name {MARKERS_DB MARKERS_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 1000 "$name names no file"
  }
}
# bin size, pin-edge depth and reach from a pin, in um
set bin [expr {[info exists ::env(MARKERS_BIN)] ? double($::env(MARKERS_BIN)) : 10.0}]
set edge [expr {[info exists ::env(MARKERS_EDGE)] ? double($::env(MARKERS_EDGE)) : 3.0}]
set reach [expr {[info exists ::env(MARKERS_REACH)] ? double($::env(MARKERS_REACH)) : 1.0}]
set out stdout
if {[info exists ::env(MARKERS_OUT)]} {
  set out [open $::env(MARKERS_OUT) w]
}

# router report
# Every marker is a type line, an optional sources line and a box line; any other line stops the script.
set markers {}
set report [open $::env(MARKERS_REPORT)]
set number 0
set type ""
set sources {}
while {[gets $report line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {[regexp {^\s*violation type: (.+)$} $line -> next]} {
    if {$type ne ""} {
      utl::error FLW 1001 "report line $number: marker of type $type has no box"
    }
    set type [string trim $next]
    set sources {}
  } elseif {$type ne "" && [regexp {^\s*srcs:(.*)$} $line -> list]} {
    set sources [string trim $list]
    foreach source [split $sources " "] {
      if {$source ne "" && ![regexp {^[a-z]+:.+} $source]} {
        utl::error FLW 1002 "report line $number: source '$source' not understood"
      }
    }
  } elseif {$type ne "" && [regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
      $line -> x1 y1 x2 y2 layer]} {
    lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
    set type ""
  } else {
    utl::error FLW 1003 "report line $number not understood: $line"
  }
}
close $report
if {$type ne ""} {
  utl::error FLW 1001 "report ends inside a marker of type $type"
}

read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  global micron
  return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc grow {box by} {
  lassign $box x1 y1 x2 y2
  return [list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]]
}

# floorplan regions from the database
# The south band runs from the die's south edge to the lowest macro, the macro rows up to the highest macro top,
# and the host and register area lies above them. A macro's pin edge is the box of its signal pins widened by
# MARKERS_EDGE.
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[llength $pins] == 0} {
      set pins [box_um [$iterm getBBox]]
    } else {
      lassign $pins x1 y1 x2 y2
      lassign [box_um [$iterm getBBox]] a1 b1 a2 b2
      set pins [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
    }
  }
  lappend macros [list [$inst getName] [box_um [$inst getBBox]] [grow $pins $edge]]
}
if {[llength $macros] == 0} {
  utl::error FLW 1004 "the database has no macro"
}
set band_top [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 1 }]]
set rows_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 1 3 }]]

set regions {south_band pin_edge channel over_macro north rest}
set region_labels {
  south_band "south band" pin_edge "macro pin edges" channel "channels between macros" over_macro "over macros"
  north "host and register area" rest "rest (die margin)"
}

proc region_at {x y} {
  global macros band_top rows_top core_left core_right
  foreach macro $macros {
    lassign [lindex $macro 2] x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return pin_edge }
  }
  foreach macro $macros {
    lassign [lindex $macro 1] x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return over_macro }
  }
  if {$y < $band_top} { return south_band }
  if {$x < $core_left || $x > $core_right} { return rest }
  if {$y <= $rows_top} { return channel }
  return north
}

# region areas on a half-micron grid
set area [dict create]
for {set x [expr {$die_left + 0.25}]} {$x < $die_right} {set x [expr {$x + 0.5}]} {
  for {set y [expr {$die_bottom + 0.25}]} {$y < $die_top} {set y [expr {$y + 0.5}]} {
    dict incr area [region_at $x $y]
  }
}

# supply and clock nets, to tell the sources of a marker apart
set supply [dict create]
set clock [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { dict set supply [$net getName] 1 }
  if {[$net getSigType] eq "CLOCK"} { dict set clock [$net getName] 1 }
}

proc source_kind {sources} {
  global supply clock
  set kinds {}
  foreach source [split $sources " "] {
    if {$source eq ""} continue
    regexp {^([a-z]+):(.+)$} $source -> kind name
    set name [string map {\\ ""} $name]
    if {$kind eq "net" && [dict exists $supply $name]} {
      lappend kinds supply
    } elseif {$kind eq "net" && [dict exists $clock $name]} {
      lappend kinds clock
    } elseif {$kind eq "net"} {
      lappend kinds signal
    } else {
      lappend kinds $kind
    }
  }
  if {"supply" in $kinds} { return "with a supply net" }
  if {"inst" in $kinds || "obs" in $kinds} { return "with a cell or obstruction" }
  if {"clock" in $kinds} { return "with a clock net" }
  if {[llength $kinds] == 0} { return "no source" }
  return "signal nets only"
}

# markers by region, layer, rule and source
set by_region [dict create]
set by_region_layer [dict create]
set by_region_rule [dict create]
set by_source [dict create]
set layers {}
set rules {}
set bins [dict create]
set bin_rules [dict create]
set bin_layers [dict create]
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2 sources
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set region [region_at $x $y]
  dict incr by_region $region
  dict incr by_region_layer "$region $layer"
  dict incr by_region_rule [list $region $type]
  dict incr by_source [list $region [source_kind $sources]]
  if {$layer ni $layers} { lappend layers $layer }
  if {$type ni $rules} { lappend rules $type }
  set key "[expr {int(floor(($x - $die_left) / $bin))}] [expr {int(floor(($y - $die_bottom) / $bin))}]"
  dict incr bins $key
  dict incr bin_rules [list $key $type]
  dict incr bin_layers [list $key $layer]
}
set layers [lsort -dictionary $layers]
set rules [lsort $rules]

proc get {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}

puts $out "router markers: [llength $markers] from [file tail $::env(MARKERS_REPORT)] on [file tail $::env(MARKERS_DB)]"
puts $out [format "floorplan: die %.2f x %.2f um, core %.2f to %.2f um in x, south band below y = %.2f um, macro rows to y = %.2f um, %d macros, pin edges %.1f um deep" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $core_left $core_right $band_top $rows_top [llength $macros] $edge]
puts $out ""

puts $out [format "%-26s %8s %7s %10s %12s" region markers share "area um2" "per 100 um2"]
foreach region $regions {
  set count [get $by_region $region]
  set region_area [expr {[get $area $region] * 0.25}]
  puts $out [format "%-26s %8d %6.1f%% %10.0f %12.2f" [dict get $region_labels $region] $count \
    [expr {[llength $markers] ? 100.0 * $count / [llength $markers] : 0}] $region_area \
    [expr {$region_area > 0 ? 100.0 * $count / $region_area : 0}]]
}
puts $out ""

puts $out "by layer"
puts $out [format "%-26s %s" region [join [lmap layer $layers { format %6s $layer }] ""]]
foreach region $regions {
  puts $out [format "%-26s %s" [dict get $region_labels $region] [join [lmap layer $layers { format %6d [get $by_region_layer "$region $layer"] }] ""]]
}
puts $out [format "%-26s %s" all [join [lmap layer $layers {
  set sum 0
  foreach region $regions { incr sum [get $by_region_layer "$region $layer"] }
  format %6d $sum
}] ""]]
puts $out ""

puts $out "by rule"
puts $out [format "%-28s %s" rule [join [lmap region $regions { format %11s [string range $region 0 10] }] ""]]
foreach rule $rules {
  puts $out [format "%-28s %s" $rule [join [lmap region $regions { format %11d [get $by_region_rule [list $region $rule]] }] ""]]
}
puts $out ""

puts $out "by source"
set kinds {"with a supply net" "with a cell or obstruction" "with a clock net" "signal nets only" "no source"}
puts $out [format "%-28s %s" source [join [lmap region $regions { format %11s [string range $region 0 10] }] ""]]
foreach kind $kinds {
  puts $out [format "%-28s %s" $kind [join [lmap region $regions { format %11d [get $by_source [list $region $kind]] }] ""]]
}
puts $out ""

# what stands in each bin: cells by module, hold buffers, macros and ports
proc owner {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^([^.]+\.[^.]+)\.} $name -> module]} { return $module }
  if {[regexp {^([^.]+)\.} $name -> module]} { return $module }
  if {[regexp {^(hold|clkbuf|clkload|delaybuf|rebuffer|split|clone|wire|load|place|input|output|TAP|PHY|FILLER|DECAP)} $name -> kind]} {
    return "($kind)"
  }
  return "(flat netlist name)"
}

# parts of a box in each bin, added to a dictionary of areas
proc spread {dictionary_name box} {
  global bin die_left die_bottom
  upvar $dictionary_name areas
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $die_left}]
  set x2 [expr {$x2 - $die_left}]
  set y1 [expr {$y1 - $die_bottom}]
  set y2 [expr {$y2 - $die_bottom}]
  for {set i [expr {int(floor($x1 / $bin))}]} {$i * $bin < $x2} {incr i} {
    for {set j [expr {int(floor($y1 / $bin))}]} {$j * $bin < $y2} {incr j} {
      set width [expr {min($x2, ($i + 1) * $bin) - max($x1, $i * $bin)}]
      set height [expr {min($y2, ($j + 1) * $bin) - max($y1, $j * $bin)}]
      if {$width > 0 && $height > 0} {
        dict set areas "$i $j" [expr {[get $areas "$i $j"] + $width * $height}]
      }
    }
  }
}

# utilization of each bin: cell area over row sites less fixed cells (fill counts as fixed)
set bin_sites [dict create]
foreach row [$block getRows] {
  spread bin_sites [box_um [$row getBBox]]
}
set bin_fixed [dict create]
set bin_area [dict create]
set bin_cells [dict create]
set bin_modules [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  if {[$inst isFixed] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$master isFiller]} {
    spread bin_fixed $box
    continue
  }
  spread bin_area $box
  lassign $box x1 y1 x2 y2
  set key "[expr {int(floor((($x1 + $x2) / 2 - $die_left) / $bin))}] [expr {int(floor((($y1 + $y2) / 2 - $die_bottom) / $bin))}]"
  dict incr bin_cells $key
  dict incr bin_modules [list $key [owner [$inst getName]]]
}
set bin_use [dict create]
dict for {key site_area} $bin_sites {
  set free [expr {$site_area - [get $bin_fixed $key]}]
  if {$free >= 0.25 * $bin * $bin} {
    dict set bin_use $key [expr {[get $bin_area $key] / $free}]
  }
}

puts $out "markers by the utilization of their bin (bins with a quarter or more of their area in free sites)"
puts $out [format "%-12s %6s %8s %10s" utilization bins markers "per bin"]
set classes {0.0 0.5 0.6 0.7 0.8 0.9 10.0}
for {set class 0} {$class < [llength $classes] - 1} {incr class} {
  set low [lindex $classes $class]
  set high [lindex $classes [expr {$class + 1}]]
  set count 0
  set marked 0
  dict for {key use} $bin_use {
    if {$use >= $low && $use < $high} {
      incr count
      incr marked [get $bins $key]
    }
  }
  puts $out [format "%-12s %6d %8d %10.1f" [expr {$high > 1 ? "$low and up" : "$low to $high"}] $count $marked \
    [expr {$count ? double($marked) / $count : 0}]]
}
puts $out ""

set bin_ports [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    lassign [box_um [$bpin getBBox]] x1 y1 x2 y2
    dict incr bin_ports "[expr {int(floor((($x1 + $x2) / 2 - $die_left) / $bin))}] [expr {int(floor((($y1 + $y2) / 2 - $die_bottom) / $bin))}]"
  }
}

proc top_entries {dictionary key count} {
  set rows {}
  dict for {pair number} $dictionary {
    if {[lindex $pair 0] eq $key} { lappend rows [list [lindex $pair 1] $number] }
  }
  set rows [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$count - 1}]]
  return [join [lmap row $rows { join $row " " }] ", "]
}

set worst [lrange [lsort -integer -decreasing -index 1 [lmap {key number} $bins { list $key $number }]] 0 19]
set marked [dict size $bins]
set total_bins [expr {int(ceil(($die_right - $die_left) / $bin)) * int(ceil(($die_top - $die_bottom) / $bin))}]
set in_worst 0
foreach row $worst { incr in_worst [lindex $row 1] }
puts $out [format "bins of %.0f x %.0f um: %d of %d hold markers; the 20 worst hold %d (%.1f%%)" $bin $bin $marked $total_bins \
  $in_worst [expr {[llength $markers] ? 100.0 * $in_worst / [llength $markers] : 0}]]
foreach row $worst {
  lassign $row key number
  lassign $key i j
  set x1 [expr {$die_left + $i * $bin}]
  set y1 [expr {$die_bottom + $j * $bin}]
  set box [list $x1 $y1 [expr {$x1 + $bin}] [expr {$y1 + $bin}]]
  set inside {}
  foreach macro $macros {
    if {[overlaps $box [lindex $macro 1]]} {
      set name [string map {\\ ""} [lindex $macro 0]]
      regexp {g_port\[\d\]\.u_tracker\.u_sram_(lo|hi)|g_bank\[\d+\]} $name name
      lappend inside $name
    }
  }
  set region [region_at [expr {$x1 + $bin / 2}] [expr {$y1 + $bin / 2}]]
  set use [expr {[dict exists $bin_use $key] ? [format %.2f [dict get $bin_use $key]] : "-"}]
  puts $out [format "  (%5.1f, %5.1f) %4d markers, centre in %s; %d cells, utilization %s; ports %d" \
    $x1 $y1 $number [dict get $region_labels $region] [get $bin_cells $key] $use [get $bin_ports $key]]
  puts $out "      rules: [top_entries $bin_rules $key 4]"
  puts $out "      layers: [top_entries $bin_layers $key 4]"
  puts $out "      cells: [top_entries $bin_modules $key 4]"
  if {[llength $inside]} {
    puts $out "      macros: [join $inside ", "]"
  }
}
puts $out ""

# pins: every signal pin of the macros and of the die's south edge, its access points and the markers near it
# markers indexed on a 5 um grid, so that a pin looks only at the cells around it
set grid 5.0
set marker_index [dict create]
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2
  for {set i [expr {int(floor($x1 / $grid))}]} {$i <= int(floor($x2 / $grid))} {incr i} {
    for {set j [expr {int(floor($y1 / $grid))}]} {$j <= int(floor($y2 / $grid))} {incr j} {
      dict lappend marker_index "$i $j" $marker
    }
  }
}

proc markers_near {box} {
  global marker_index reach grid
  set wide [grow $box $reach]
  lassign $wide x1 y1 x2 y2
  set near [dict create]
  for {set i [expr {int(floor($x1 / $grid))}]} {$i <= int(floor($x2 / $grid))} {incr i} {
    for {set j [expr {int(floor($y1 / $grid))}]} {$j <= int(floor($y2 / $grid))} {incr j} {
      if {![dict exists $marker_index "$i $j"]} continue
      foreach marker [dict get $marker_index "$i $j"] {
        if {[overlaps $wide [lrange $marker 2 5]]} { dict set near $marker 1 }
      }
    }
  }
  return [dict keys $near]
}

# Macro pins keep their access points by pin shape, out of reach from Tcl, so a class in which no pin shows a
# preferred access point is reported as unread rather than as a class without access.
proc pin_summary {label pins} {
  global out reach
  set without 0
  set marked 0
  set distinct [dict create]
  set worst {}
  foreach pin $pins {
    lassign $pin name box points
    if {$points == 0} { incr without }
    set near [markers_near $box]
    if {[llength $near]} {
      incr marked
      foreach marker $near { dict incr distinct $marker }
      lappend worst [list [string map {\\ ""} $name] [llength $near]]
    }
  }
  puts $out "$label: [llength $pins] pins"
  if {$without == [llength $pins]} {
    puts $out "  access points: none of these pins shows a preferred access point in the database; not counted"
  } else {
    puts $out "  pins without an access point: $without"
  }
  puts $out [format "  pins with a marker within %.1f um: %d, from %d distinct markers" $reach $marked [dict size $distinct]]
  if {[dict size $distinct]} {
    set rules [dict create]
    foreach marker [dict keys $distinct] { dict incr rules "[lindex $marker 0] [lindex $marker 1]" }
    puts $out "  markers by rule and layer: [join [lmap row [lsort -integer -decreasing -index 1 [lmap {key number} $rules { list $key $number }]] { join $row " " }] ", "]"
    puts $out "  markers, with the number of pins each is near:"
    foreach row [lrange [lsort -integer -decreasing -index 1 [lmap {marker number} $distinct { list $marker $number }]] 0 9] {
      lassign $row marker number
      lassign $marker type layer x1 y1 x2 y2 sources
      puts $out [format "    %-24s %-3s (%.3f, %.3f) - (%.3f, %.3f) %3d pins  %s" $type $layer $x1 $y1 $x2 $y2 $number $sources]
    }
    puts $out "  pins with the most markers: [join [lmap row [lrange [lsort -integer -decreasing -index 1 $worst] 0 4] { join $row " " }] ", "]"
  }
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [box_um [$iterm getBBox]] [llength [$iterm getPrefAccessPoints]]]
  }
}
pin_summary "macro signal pins" $macro_pins

set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [box_um [$bpin getBBox]]
    if {[lindex $box 1] > $die_bottom + 0.5} continue
    lappend south_pins [list [$bterm getName] $box [llength [$bpin getAccessPoints]]]
  }
}
pin_summary "south-edge ports" $south_pins

if {$out ne "stdout"} { close $out }
