if {![info exists ::env(DENSITY_DB)] || ![file exists $::env(DENSITY_DB)]} {
  utl::error FLW 1010 "DENSITY_DB names no file"
}
set bin [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set out stdout
if {[info exists ::env(DENSITY_OUT)]} {
  set out [open $::env(DENSITY_OUT) w]
}

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  global micron
  return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# adds the part of a box in each bin it covers to a dictionary of areas
proc spread {dictionary_name box} {
  global bin
  upvar $dictionary_name areas
  lassign $box x1 y1 x2 y2
  for {set i [expr {int(floor($x1 / $bin))}]} {$i * $bin < $x2} {incr i} {
    for {set j [expr {int(floor($y1 / $bin))}]} {$j * $bin < $y2} {incr j} {
      set width [expr {min($x2, ($i + 1) * $bin) - max($x1, $i * $bin)}]
      set height [expr {min($y2, ($j + 1) * $bin) - max($y1, $j * $bin)}]
      if {$width <= 0 || $height <= 0} continue
      dict set areas "$i $j" [expr {([dict exists $areas "$i $j"] ? [dict get $areas "$i $j"] : 0) + $width * $height}]
    }
  }
}

# site area from the rows, which the floorplan cut around the macros and their halos
set sites [dict create]
foreach row [$block getRows] {
  spread sites [box_um [$row getBBox]]
}

# taps and other fixed cells take sites; the rest is the load on them
set fixed [dict create]
set cells [dict create]
set holds [dict create]
set clocks [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set box [box_um [$inst getBBox]]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes $box
    continue
  }
  if {![$inst isPlaced]} continue
  if {[$inst isFixed] || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    spread fixed $box
  } else {
    spread cells $box
    if {[string match hold* [$inst getName]]} { spread holds $box }
    if {[regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} { spread clocks $box }
  }
}
if {[llength $macro_boxes] == 0} {
  utl::error FLW 1011 "the database has no macro"
}

# regions by the bin centre: south band below the lowest macro, macro channels up to the highest macro top
set band_top [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set rows_top [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 3 }]]
set regions {south_band channels rest all}
set labels {south_band "south band" channels "macro channels" rest "rest (north)" all "whole core"}

proc get {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0.0}]
}

# a bin with less than a quarter of its area in free sites is left out of the statistics
set values [dict create]
set sums [dict create south_band {0 0 0 0} channels {0 0 0 0} rest {0 0 0 0} all {0 0 0 0}]
set skipped 0
set bins {}
dict for {key site_area} $sites {
  set free [expr {$site_area - [get $fixed $key]}]
  if {$free < 0.25 * $bin * $bin} {
    incr skipped
    continue
  }
  lassign $key i j
  set y [expr {($j + 0.5) * $bin}]
  set region [expr {$y < $band_top ? "south_band" : ($y <= $rows_top ? "channels" : "rest")}]
  set utilization [expr {[get $cells $key] / $free}]
  lappend bins [list $key $region $utilization $free [get $cells $key] [get $holds $key] [get $clocks $key]]
  foreach name [list $region all] {
    dict lappend values $name $utilization
    lassign [dict get $sums $name] free_sum cell_sum hold_sum clock_sum
    dict set sums $name [list [expr {$free_sum + $free}] [expr {$cell_sum + [get $cells $key]}] \
      [expr {$hold_sum + [get $holds $key]}] [expr {$clock_sum + [get $clocks $key]}]]
  }
}

puts $out "local utilization of [file tail $::env(DENSITY_DB)]: cell area over free site area (row sites less fixed cells) in $bin x $bin um bins"
puts $out [format "south band below y = %.2f um, macro channels to y = %.2f um; %d bins with less than a quarter of free sites left out" \
  $band_top $rows_top $skipped]
puts $out ""
puts $out [format "%-16s %5s %8s %8s %8s %8s %8s %8s %10s %10s %10s" region bins total mean p90 max ">0.8" ">0.9" "cell um2" "hold um2" "clock um2"]
foreach region $regions {
  if {![dict exists $values $region]} {
    puts $out [format "%-16s %5d" [dict get $labels $region] 0]
    continue
  }
  set sorted [lsort -real [dict get $values $region]]
  set count [llength $sorted]
  set mean [expr "([join $sorted +]) / $count"]
  set p90 [lindex $sorted [expr {min($count - 1, int(ceil(0.9 * $count)) - 1)}]]
  set over8 0
  set over9 0
  foreach value $sorted {
    if {$value > 0.8} { incr over8 }
    if {$value > 0.9} { incr over9 }
  }
  lassign [dict get $sums $region] free area hold clock
  puts $out [format "%-16s %5d %8.3f %8.3f %8.3f %8.3f %8d %8d %10.1f %10.1f %10.1f" [dict get $labels $region] $count \
    [expr {$area / $free}] $mean $p90 [lindex $sorted end] $over8 $over9 $area $hold $clock]
}
puts $out "(total: cell area over free site area summed over the region's bins; hold: cells named hold*;"
puts $out "clock: cells named clkbuf*, clkload* and delaybuf*)"
puts $out ""

puts $out "the 20 fullest bins"
foreach row [lrange [lsort -real -decreasing -index 2 $bins] 0 19] {
  lassign $row key region utilization free area hold clock
  lassign $key i j
  puts $out [format "  (%5.1f, %5.1f) %-14s %6.3f  free %5.1f um2, cells %5.1f um2, hold %5.1f um2, clock %5.1f um2" \
    [expr {$i * $bin}] [expr {$j * $bin}] [dict get $labels $region] $utilization $free $area $hold $clock]
}

if {$out ne "stdout"} { close $out }
