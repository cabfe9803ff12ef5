# pins of a placed or routed database against the interface document's ports and pin order; exits 1 on any
# difference and on any table it cannot read
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set database [expr {[info exists ::env(PIN_ORDER_DB)] ? $::env(PIN_ORDER_DB) :
  "build/flow/results/asap7/derrick_mhx/$variant/6_final.odb"}]
set interface [expr {[info exists ::env(PIN_ORDER_DOC)] ? $::env(PIN_ORDER_DOC) : "doc/interface.rst"}]
set specification [expr {[info exists ::env(PIN_ORDER_SPEC)] ? $::env(PIN_ORDER_SPEC) : "doc/specification.rst"}]

set mismatches {}
set shown 20

proc fail {message} {
  puts "pin order: $message"
  puts "pin order: FAIL"
  exit 1
}

proc mismatch {message} {
  lappend ::mismatches $message
}

# list-tables of one section as {caption rows}, each row a list of cells
proc section_tables {text title} {
  set lines [split $text "\n"]
  set start -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[lindex $lines $index] eq $title && [regexp {^-+$} [lindex $lines $index+1]]} {
      set start [expr {$index + 2}]
      break
    }
  }
  if {$start < 0} { fail "section \"$title\" not found" }
  set tables {}
  set rows {}
  set caption ""
  set inside 0
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$index + 1 < [llength $lines] && [regexp {^-+$} [lindex $lines $index+1]] && $line ne ""} break
    if {[regexp {^\.\. list-table::\s*(.*)$} $line -> next_caption]} {
      if {$inside} { lappend tables [list $caption $rows] }
      set caption $next_caption
      set rows {}
      set inside 1
    } elseif {$inside && [regexp {^   \* - ?(.*)$} $line -> cell]} {
      lappend rows [list $cell]
    } elseif {$inside && [regexp {^     - ?(.*)$} $line -> cell]} {
      if {![llength $rows]} { fail "cell without a row in section \"$title\": $line" }
      lset rows end [concat [lindex $rows end] [list $cell]]
    } elseif {$inside && [llength $rows] && [regexp {^       (\S.*)$} $line -> more]} {
      set row [lindex $rows end]
      lset row end "[lindex $row end] $more"
      lset rows end $row
    } elseif {$inside && [llength $rows] && $line ne "" && ![string match "   :*" $line]} {
      lappend tables [list $caption $rows]
      set inside 0
    }
  }
  if {$inside} { lappend tables [list $caption $rows] }
  if {![llength $tables]} { fail "no table in section \"$title\"" }
  return $tables
}

proc number {text} {
  set value [string map {, ""} [string trim $text]]
  if {![string is integer -strict $value]} { fail "\"$text\" is not a number" }
  return $value
}

# "a to b" or "a"
proc span {text} {
  if {[regexp {^\s*([\d,]+) to ([\d,]+)\s*$} $text -> first last]} { return [list [number $first] [number $last]] }
  set single [number $text]
  list $single $single
}

proc read_file {name} {
  if {![file readable $name]} { fail "$name is missing" }
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# ports: widths and edges
set text [read_file $interface]
set ports [dict create]
set rows [lindex [section_tables $text Ports] 0 1]
if {[lrange [lindex $rows 0] 0 4] ne {Name Width Dir Clock Edge}} { fail "Ports table header is [lindex $rows 0]" }
foreach row [lrange $rows 1 end] {
  set names [regexp -all -inline {``(\w+)``} [lindex $row 0]]
  set names [lmap {match name} $names {set name}]
  set widths [split [string map {" " ""} [lindex $row 1]] ,]
  set edge [string trim [lindex $row 4]]
  if {![llength $names] || $edge ni {north south}} { fail "Ports row not understood: $row" }
  foreach name $names {
    set width [lindex $widths [expr {[llength $widths] == 1 ? 0 : [lsearch $names $name]}]]
    if {![string is integer -strict $width] || $width < 1} { fail "width of $name not understood: $row" }
    dict set ports $name [list $width $edge]
  }
}

proc bits {name} {
  set width [lindex [dict get $::ports $name] 0]
  if {$width == 1} { return [list $name] }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# header fields from the field tables: bit to slot within the channel, and the field's name
set fields [dict create]
foreach {direction title} {m2s {M2S header} s2m {S2M header}} {
  set rows [lindex [section_tables $text $title] 0 1]
  if {[lrange [lindex $rows 0] 0 2] ne {Bits Field Slots}} { fail "$title table header is [lindex $rows 0]" }
  foreach row [lrange $rows 1 end] {
    lassign [span [string map {: " to "} [lindex $row 0]]] high low
    if {![regexp {``(\w+)``} [lindex $row 1] -> field]} { fail "$title field not understood: $row" }
    lassign [span [lindex $row 2]] first last
    if {$high - $low != $last - $first} { fail "$title field $field has [expr {$high - $low + 1}] bits and\
      [expr {$last - $first + 1}] slots" }
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {[dict exists $fields $direction,bit,$bit]} { fail "$title bit $bit is in two fields" }
      dict set fields $direction,bit,$bit [list [expr {$first + $bit - $low}] $field]
    }
  }
}

# channel slots
set expected [dict create]
set channels {}
set tables [section_tables $text {Pin order}]
set rows {}
foreach table $tables {
  if {[lindex $table 0] eq "Channel slots"} { set rows [lindex $table 1] }
}
if {![llength $rows]} { fail "Pin order has no Channel slots table" }
if {[lindex $rows 0] ne {Channel {First slot} {Header valid, header} {Data valid, data} {Header credit} {Data credit}}} {
  fail "Channel slots table header is [lindex $rows 0]"
}

proc expect {slot pin where} {
  if {[dict exists $::expected $slot]} { fail "slot $slot given twice, to [lindex [dict get $::expected $slot] 0] and $pin" }
  if {[dict exists $::slot_of $pin]} { fail "$pin given two slots" }
  dict set ::expected $slot [list $pin $where]
  dict set ::slot_of $pin $slot
}

set slot_of [dict create]
foreach row [lrange $rows 1 end] {
  if {![regexp {^port (\d) (M2S|S2M)$} [lindex $row 0] -> port direction]} { fail "channel [lindex $row 0] not understood" }
  set direction [string tolower $direction]
  set prefix p${port}_${direction}_
  set channel [lindex $row 0]
  set first [number [lindex $row 1]]
  lassign [split [string map {", " |} [lindex $row 2]] |] header_valid header_span
  lassign [split [string map {", " |} [lindex $row 3]] |] data_valid data_span
  if {$header_span eq "" || $data_span eq ""} { fail "channel $channel: slots not understood: $row" }
  lassign [span $header_span] header_first header_last
  lassign [span $data_span] data_first data_last

  foreach signal {hdr_valid hdr data_valid data hdr_credit data_credit} {
    if {![dict exists $ports $prefix$signal]} { fail "$prefix$signal is not in the Ports table" }
  }
  if {[number $header_valid] != $first} { fail "channel $channel: header valid at [number $header_valid], first slot $first" }
  expect $first ${prefix}hdr_valid "$channel header valid"

  set width [lindex [dict get $ports ${prefix}hdr] 0]
  if {$header_last - $header_first + 1 != $width} { fail "channel $channel: header slots do not hold $width bits" }
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $fields $direction,bit,$bit]} { fail "$channel header bit $bit is in no field" }
    lassign [dict get $fields $direction,bit,$bit] offset field
    set slot [expr {$first + $offset}]
    if {$slot < $header_first || $slot > $header_last} { fail "$channel header field $field lies outside the header slots" }
    expect $slot ${prefix}hdr\[$bit\] "$channel header field $field"
  }

  expect [number $data_valid] ${prefix}data_valid "$channel data valid"
  set width [lindex [dict get $ports ${prefix}data] 0]
  if {$data_last - $data_first + 1 != $width} { fail "channel $channel: data slots do not hold $width bits" }
  for {set bit 0} {$bit < $width} {incr bit} {
    expect [expr {$data_first + $bit}] ${prefix}data\[$bit\] "$channel data"
  }

  expect [number [lindex $row 4]] ${prefix}hdr_credit "$channel header credit"
  expect [number [lindex $row 5]] ${prefix}data_credit "$channel data credit"
  lappend channels $channel $first
}

set slots [dict size $expected]
for {set slot 0} {$slot < $slots} {incr slot} {
  if {![dict exists $expected $slot]} { fail "slot $slot is given to no pin" }
}
dict for {name port} $ports {
  if {[lindex $port 1] eq "south"} {
    foreach pin [bits $name] {
      if {![dict exists $slot_of $pin]} { fail "$pin is on the south edge but has no slot" }
    }
  }
}

# layer and counts from the specification, Floorplan
set floorplan [read_file $specification]
if {![regexp {south edge carries the ([\d,]+) link pins on (M\d+)} $floorplan -> south_count layer]} {
  fail "the specification's Floorplan gives no layer for the link pins"
}
if {![regexp {north edge carries ([\d,]+) pins} $floorplan -> north_count]} {
  fail "the specification's Floorplan gives no north pin count"
}
if {![regexp {middle at a pitch of (\w+) (M\d+) tracks} $floorplan -> north_tracks north_layer]} {
  fail "the specification's Floorplan gives no pitch for the north edge"
}
set north_tracks [string map {two 2 three 3 four 4 five 5 six 6 eight 8} $north_tracks]
if {![string is integer -strict $north_tracks] || $north_layer ne $layer} { fail "north pitch not understood" }
if {[number $south_count] != $slots} { fail "the specification has [number $south_count] link pins, the interface $slots" }

puts "interface $interface: [dict size $ports] ports, $slots link slots"
puts "database $database"

# database pins
if {![file exists $database]} { fail "$database is missing" }
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech_layer [[ord::get_db_tech] findLayer $layer]
if {$tech_layer eq "NULL"} { fail "layer $layer is not in the technology" }
set grid [$block findTrackGrid $tech_layer]
if {$grid eq "NULL"} { fail "no track grid on $layer" }
set track_x [$grid getGridX]
set track [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set track_origin [lindex $track_x 0]

set placed [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [string map {\\ ""} [$bterm getName]]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    mismatch "$name has [llength $pins] pin shapes"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] != 1} {
    mismatch "$name has [llength $boxes] boxes"
    continue
  }
  set box [lindex $boxes 0]
  set edge none
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  dict set placed $name [list [expr {([$box xMin] + [$box xMax]) / 2}] $edge [[$box getTechLayer] getName]]
}

# every port on its edge, layer and track
set edges [dict create south {} north {}]
dict for {name port} $ports {
  lassign $port width edge
  foreach pin [bits $name] {
    if {![dict exists $placed $pin]} {
      mismatch "$pin is in the Ports table but not in the database"
      continue
    }
    lassign [dict get $placed $pin] x pin_edge pin_layer
    if {$pin_edge ne $edge} { mismatch "$pin is on the $pin_edge edge, the interface puts it $edge" }
    if {$pin_layer ne $layer} { mismatch "$pin is on $pin_layer, not $layer" }
    if {($x - $track_origin) % $track} { mismatch "$pin at x [expr {double($x) / $micron}] um is off the $layer tracks" }
    dict lappend edges $edge [list $x $pin]
  }
}
dict for {pin place} $placed {
  set name [regsub {\[\d+\]$} $pin ""]
  if {![dict exists $ports $name]} { mismatch "$pin is in the database but not in the Ports table" }
}
foreach {edge count} [list south [number $south_count] north [number $north_count]] {
  set found [llength [dict get $edges $edge]]
  if {$found != $count} { mismatch "$found pins on the $edge edge, the specification has $count" }
}

# south edge: order channel by channel in field order
set order [lsort -integer -index 0 [dict get $edges south]]
set channel_errors [dict create]
for {set slot 0} {$slot < $slots} {incr slot} {
  lassign [dict get $expected $slot] pin where
  set found [lindex $order $slot 1]
  if {$found ne $pin} {
    mismatch "slot $slot ($where) holds $found, the document gives $pin"
    dict incr channel_errors [join [lrange [split $where] 0 2]]
  }
}
foreach {channel first} $channels {
  set key [join [lrange [split $channel] 0 2]]
  set count [expr {[dict exists $channel_errors $key] ? [dict get $channel_errors $key] : 0}]
  puts [format "%-12s slots from %4d  %s" $channel $first [expr {$count ? "$count pins out of order" : "in order"}]]
}

# south pitch: each port centred in its half at p = floor((W / 2) / pins of a port / track) tracks, port 1 a copy of
# port 0 moved by half the die width rounded to the track
set half [expr {([$die xMax] - [$die xMin]) / 2.0}]
set per_port [expr {$slots / 2}]
set pitch [expr {int(floor($half / $per_port / $track)) * $track}]
set shift [expr {round($half / $track) * $track}]
set xs [lmap pin $order {lindex $pin 0}]
for {set slot 1} {$slot < $slots} {incr slot} {
  if {$slot == $per_port} continue
  set step [expr {[lindex $xs $slot] - [lindex $xs $slot-1]}]
  if {$step != $pitch} { mismatch "slots [expr {$slot - 1}] and $slot are [expr {double($step) / $micron}] um apart,\
    the pitch is [expr {double($pitch) / $micron}] um" }
}
for {set slot 0} {$slot < $per_port} {incr slot} {
  set step [expr {[lindex $xs [expr {$slot + $per_port}]] - [lindex $xs $slot]}]
  if {$step != $shift} { mismatch "slot [expr {$slot + $per_port}] is [expr {double($step) / $micron}] um from slot\
    $slot, port 1 is moved by [expr {double($shift) / $micron}] um" }
}
set centre [expr {([lindex $xs 0] + [lindex $xs [expr {$per_port - 1}]]) / 2.0}]
set half_centre [expr {[$die xMin] + $half / 2}]
if {abs($centre - $half_centre) > $track} {
  mismatch "port 0 is centred at [format %.3f [expr {$centre / $micron}]] um, its half at\
    [format %.3f [expr {$half_centre / $micron}]] um"
}
puts [format "south edge   %d pins on %s at %.3f um, port 1 moved by %.3f um" [llength $order] $layer \
  [expr {double($pitch) / $micron}] [expr {double($shift) / $micron}]]

# north edge: AXI, clock and resets together in the middle at the pitch, scan pairs on both sides
set north [lsort -integer -index 0 [dict get $edges north]]
set names [lmap pin $north {lindex $pin 1}]
set scan [lsearch -all -regexp $names {^scan_(in|out)\[}]
set middle [lsearch -all -not -regexp $names {^scan_}]
set north_pitch [expr {$north_tracks * $track}]
if {[llength $middle]} {
  set left [lindex $middle 0]
  set right [lindex $middle end]
  if {$right - $left + 1 != [llength $middle]} { mismatch "a scan pin lies between the AXI, clock and reset pins" }
  for {set index $left} {$index < $right} {incr index} {
    set step [expr {[lindex $north $index+1 0] - [lindex $north $index 0]}]
    if {$step != $north_pitch} { mismatch "[lindex $names $index] and [lindex $names $index+1] are\
      [expr {double($step) / $micron}] um apart, the pitch is $north_tracks $layer tracks" }
  }
  set west 0
  set east 0
  foreach index $scan {
    if {$index < $left} { incr west } else { incr east }
  }
  if {$west != $east} { mismatch "[expr {$west / 2}] scan pairs west of the middle pins and [expr {$east / 2}] east" }
} else {
  mismatch "no AXI, clock or reset pin on the north edge"
}
foreach index $scan {
  set name [lindex $names $index]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
  set neighbours [list [lindex $names $index-1] [lindex $names $index+1]]
  if {"scan_out\[$chain\]" ni $neighbours} { mismatch "scan_in\[$chain\] is not beside scan_out\[$chain\]" }
}
puts [format "north edge   %d pins on %s, %d in the middle at %d tracks, %d scan pins beside them" [llength $north] \
  $layer [llength $middle] $north_tracks [llength $scan]]

if {[llength $mismatches]} {
  foreach message [lrange $mismatches 0 $shown-1] { puts "mismatch: $message" }
  if {[llength $mismatches] > $shown} { puts "mismatch: [expr {[llength $mismatches] - $shown}] more" }
  puts "pin order: FAIL, [llength $mismatches] mismatches"
  exit 1
}
puts "pin order: PASS, $slots link pins and [llength $north] north pins as the interface and specification give them"
