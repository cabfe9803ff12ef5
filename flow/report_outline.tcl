# Outline, pins and supply straps of a placed or routed database, as the integration notes give them:
# die and core boxes, the signal pins per edge and layer with their size and pitch, the link pins' centres per
# port and port 1's offset from port 0, and the supply pins' straps. Exits 1 on a database it cannot read.
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set database [expr {[info exists ::env(OUTLINE_DB)] ? $::env(OUTLINE_DB) :
  "build/flow/results/asap7/derrick_mhx/$variant/6_final.odb"}]
if {![file exists $database]} { puts "outline: $database is missing"; exit 1 }
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::micron}]] }

set die [$block getDieArea]
set core [$block getCoreArea]
puts "database $database"
puts "die   [um [$die xMin]] [um [$die yMin]] to [um [$die xMax]] [um [$die yMax]],\
  [um [$die dx]] x [um [$die dy]] um, [format %.1f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]] um2"
puts "core  [um [$core xMin]] [um [$core yMin]] to [um [$core xMax]] [um [$core yMax]],\
  [um [$core dx]] x [um [$core dy]] um"

# signal pins: one box each, grouped by edge
set edges {south {} north {} west {} east {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend boxes $box } }
  if {![llength $boxes]} { puts "outline: $name has no pin shape"; exit 1 }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes { dict lappend supplies $name $box }
    continue
  }
  if {[llength $boxes] != 1} { puts "outline: $name has [llength $boxes] pin shapes"; exit 1 }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$die yMin]} { set edge south
  } elseif {[$box yMax] == [$die yMax]} { set edge north
  } elseif {[$box xMin] == [$die xMin]} { set edge west
  } elseif {[$box xMax] == [$die xMax]} { set edge east
  } else { puts "outline: $name touches no die edge"; exit 1 }
  dict lappend edges $edge [list $name $x $y [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
}

foreach edge {south north west east} {
  set pins [dict get $edges $edge]
  if {![llength $pins]} { puts "$edge edge: no pins"; continue }
  set layers [lsort -unique [lmap pin $pins { lindex $pin 3 }]]
  set sizes [lsort -unique [lmap pin $pins { format "%s x %s" [um [lindex $pin 4]] [um [lindex $pin 5]] }]]
  set sorted [lsort -real -index 1 $pins]
  set pitches {}
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lappend pitches [um [expr {[lindex $sorted $index 1] - [lindex $sorted $index-1 1]}]]
  }
  set least [lindex [lsort -real $pitches] 0]
  puts "$edge edge: [llength $pins] pins on $layers, size $sizes um, least pitch $least um,\
    centres from x = [um [lindex $sorted 0 1]] to [um [lindex $sorted end 1]] um"
}

# link pins per port: centres and port 1's offset against port 0, pin by pin in the same order
set ports {}
foreach pin [lsort -real -index 1 [dict get $edges south]] {
  set name [lindex $pin 0]
  if {![regexp {^p([01])_} $name -> port]} { puts "outline: south pin $name is no link pin"; exit 1 }
  dict lappend ports $port $pin
}
foreach port {0 1} {
  if {![dict exists $ports $port]} { puts "outline: no pin of port $port"; exit 1 }
  set pins [dict get $ports $port]
  puts "port $port: [llength $pins] pins, centres from x = [um [lindex $pins 0 1]] to [um [lindex $pins end 1]] um"
}
set zero [dict get $ports 0]
set one [dict get $ports 1]
if {[llength $zero] != [llength $one]} { puts "outline: ports 0 and 1 have different pin counts"; exit 1 }
set offsets {}
foreach a $zero b $one {
  regsub {^p0_} [lindex $a 0] {} stem_a
  regsub {^p1_} [lindex $b 0] {} stem_b
  if {$stem_a ne $stem_b} { puts "outline: port 1's pin [lindex $b 0] stands where port 0 has [lindex $a 0]"; exit 1 }
  lappend offsets [expr {round([lindex $b 1] - [lindex $a 1])}]
}
set offsets [lsort -unique -integer $offsets]
puts "port 1 = port 0 translated by [join [lmap offset $offsets { um $offset }] {, }] um"

# supply pins: straps per net and layer, with width, pitch and extent
dict for {name boxes} $supplies {
  set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
  set widths [lsort -unique [lmap box $boxes { um [$box getDX] }]]
  set xs [lsort -integer [lmap box $boxes { $box xMin }]]
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { um [expr {$b - $a}] }]]
  set ymin [lindex [lsort -integer [lmap box $boxes { $box yMin }]] 0]
  set ymax [lindex [lsort -integer [lmap box $boxes { $box yMax }]] end]
  puts "$name: [llength $boxes] straps on $layers, width $widths um, pitch $pitches um,\
    x from [um [lindex $xs 0]] to [um [lindex $xs end]] um (left edges), y from [um $ymin] to [um $ymax] um"
}
