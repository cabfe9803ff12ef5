lassign $argv lef_file def_file order_file

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# die, core rows and pins from the routed DEF
set def [open $def_file]
set micron 0
set rows {}
set def_pins {}
set used {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> micron]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} continue
  if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
    lappend rows [list $x $y [expr {$x + $count * $step}]]
    continue
  }
  if {[regexp {^PINS } $line]} {
    while {[gets $def line] >= 0 && ![regexp {^END PINS} $line]} {
      if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} { lappend def_pins $name }
    }
    continue
  }
  if {[regexp {^(SPECIALNETS|NETS) } $line]} break
}
set layers [exec grep -oE {(ROUTED|NEW) M[0-9]+} $def_file | sort -u]
foreach {kind layer} $layers { dict set used $layer 1 }
close $def
if {!$micron || ![info exists die_x1] || ![llength $rows] || ![llength $def_pins] || ![dict size $used]} {
  puts "FAIL the DEF $def_file gave no units, die, rows, pins or wires"
  exit 1
}
set die_width [expr {($die_x1 - $die_x0) / double($micron)}]
set die_height [expr {($die_y1 - $die_y0) / double($micron)}]
set row_x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set row_x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
set row_y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
set row_y1 [expr {[tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] + 270}]
set core [lmap value [list $row_x0 $row_y0 $row_x1 $row_y1] { expr {$value / double($micron)} }]

# the abstract
set in [open $lef_file]
set text [read $in]
close $in
if {![regexp {\n\s*SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
  puts "FAIL no SIZE in $lef_file"
  exit 1
}
set pins {}
set obstructions {}
set pin ""
set in_obs 0
set layer ""
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^PIN (\S+)} $line -> pin]} {
    dict set pins $pin {use SIGNAL shapes {}}
  } elseif {$pin ne "" && [regexp {^USE (\S+) ;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$in_obs} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } elseif {$pin ne ""} {
      dict with pins $pin { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
    } else {
      fail "rectangle outside a pin or OBS: $line"
    }
  } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$line eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "END"} {
    set in_obs 0
  }
}

set epsilon 0.0005
proc same {a b} { expr {abs($a - $b) < $::epsilon} }

# size
if {![same $width $die_width] || ![same $height $die_height]} {
  fail "SIZE $width BY $height, die $die_width by $die_height"
}
puts "size $width x $height um, die $die_width x $die_height um"

# pins, sides and layers
set signal_names [lsort [lmap name $def_pins { if {$name in {VDD VSS}} continue; set name }]]
set lef_signals [lsort [lmap name [dict keys $pins] { if {[dict get $pins $name use] ne "SIGNAL"} continue; set name }]]
foreach name $signal_names { if {$name ni $lef_signals} { fail "pin $name of the DEF is not in the abstract" } }
foreach name $lef_signals { if {$name ni $signal_names} { fail "pin $name of the abstract is not in the DEF" } }

set south {}
set counts {south 0 north 0}
foreach name $lef_signals {
  set shapes [dict get $pins $name shapes]
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set side [expr {[string match {p[01]_*} $name] ? "south" : "north"}]
  if {$layer ne "M5"} { fail "pin $name on $layer, not M5" }
  if {$side eq "south" && ![same $y0 0]} { fail "pin $name at y $y0 to $y1, not on the south edge" }
  if {$side eq "north" && ![same $y1 $height]} { fail "pin $name at y $y0 to $y1, not on the north edge" }
  if {$x0 < 0 || $x1 > $width} { fail "pin $name at x $x0 to $x1, outside the die" }
  dict incr counts $side
  if {$side eq "south"} { lappend south [list [expr {($x0 + $x1) / 2}] $name] }
}
puts "signal pins: [dict get $counts south] south, [dict get $counts north] north, all on M5"

# link pin order, west to east
set in [open $order_file]
set order [lmap line [split [read $in] "\n"] { if {$line eq "" || [string match "#*" $line]} continue; set line }]
close $in
set placed [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]
if {$placed ne $order} {
  set index 0
  foreach expected $order found $placed {
    if {$expected ne $found} {
      fail "south pin $index is $found, the order file has $expected"
      break
    }
    incr index
  }
} else {
  puts "south pins in the order of [file tail $order_file] ([llength $order] pins)"
}

# supply pins
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $name]} {
    fail "no supply pin $name"
    continue
  }
  if {[dict get $pins $name use] ne $use} { fail "$name is USE [dict get $pins $name use], not $use" }
  set layers [lsort -unique [lmap shape [dict get $pins $name shapes] { lindex $shape 0 }]]
  if {$layers ne "M7"} { fail "$name on $layers, not M7 alone" }
  puts "$name: [llength [dict get $pins $name shapes]] shapes on $layers"
}

# obstructions: every layer the block uses up to M7 covers the core, and nothing above M7
proc level {layer} { expr {[regexp {^M(\d+)$} $layer -> number] ? $number : 0} }
set needed [lsort [lmap layer [dict keys $used] { if {[level $layer] > 7} continue; set layer }]]
foreach layer $needed {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer, which the block uses"
    continue
  }
  set covered 0
  foreach box [dict get $obstructions $layer] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [lindex $core 0] + $epsilon && $y0 <= [lindex $core 1] + $epsilon &&
        $x1 >= [lindex $core 2] - $epsilon && $y1 >= [lindex $core 3] - $epsilon} { set covered 1 }
  }
  if {!$covered} { fail "the obstruction on $layer does not cover the core $core" }
}
foreach layer [dict keys $obstructions] {
  if {[level $layer] > 7} { fail "obstruction on $layer, above M7" }
}
foreach name [dict keys $pins] {
  foreach shape [dict get $pins $name shapes] {
    if {[level [lindex $shape 0]] > 7} { fail "pin $name on [lindex $shape 0], above M7" }
  }
}
puts "obstructions on [lsort [lmap layer [dict keys $obstructions] { if {![level $layer]} continue; set layer }]];\
  the block routes on [lsort [dict keys $used]]"

if {$failures} {
  puts "LEF check FAIL: $failures differences"
  exit 1
}
puts "LEF check PASS"
