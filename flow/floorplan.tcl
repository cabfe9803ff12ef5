set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set centre [expr {($core_left + $core_right) / 2}]

# band for the port registers, credit logic, expanders and checkers: a quarter of the core height, at least 30 um
set band [expr {max(30.0, 0.25 * ($core_top - $core_bottom))}]

# a soft keep-out along each pin edge leaves its tracks to the pin escape and its rows to the hold buffers that
# the macro inputs need after the tree; a partial blockage would shut out the buffers too, since the detailed
# placer treats it as hard
set escape 3.0

# gaps between macros narrower than this get a soft blockage
set narrow 6.0

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

# register files by name
set trackers {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_port\[(\d)\]\.u_tracker\.u_sram_(lo|hi)\.} $name -> port half]} {
    dict set trackers $port $half $inst
  } elseif {[regexp {u_golden\.g_bank\[(\d+)\]\.u_bank\.u_sram\.} $name -> bank]} {
    dict set banks $bank $inst
  } else {
    utl::error FLW 920 "macro $name is neither a tracker nor a golden bank"
  }
}
if {[dict size $banks] != 16 || [dict size $trackers] != 2} {
  utl::error FLW 921 "expected 16 banks and 2 tracker pairs, found [dict size $banks] and [dict size $trackers]"
}

set any [lindex [dict values $banks] 0]
set macro_width [expr {[[$any getMaster] getWidth] / double($micron)}]
set macro_height [expr {[[$any getMaster] getHeight] / double($micron)}]
# rows on the placement grid; place_macro may still move a macro by a track to put its pins on them
set lower [expr {ceil(($core_bottom + $band) / 0.27) * 0.27}]
set upper [expr {ceil(($lower + $macro_height + 0.1) / 0.27) * 0.27}]
set rows [list $lower $upper]

# across each half: tracker, tracker channel, four bank columns with three bank channels, half the crossbar.
# Bank channels and the crossbar half share the width left by the macros, and the tracker channel takes 1.5 shares.
set channel [expr {floor((($core_right - $core_left) / 2 - 5 * $macro_width) / 5.5)}]
set crossbar_half $channel
set column_pitch [expr {$macro_width + $channel}]

# the LEF has its pins on the west edge: R0 faces them west, MY east
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# golden banks: eight columns of two, banks 0 to 7 west of the crossbar, 8 to 15 east, all facing it
for {set column 0} {$column < 8} {incr column} {
  if {$column < 4} {
    set x [expr {$centre - $crossbar_half - $macro_width - (3 - $column) * $column_pitch}]
    set orientation MY
  } else {
    set x [expr {$centre + $crossbar_half + ($column - 4) * $column_pitch}]
    set orientation R0
  }
  foreach row {0 1} {
    put [dict get $banks [expr {2 * $column + $row}]] $x [lindex $rows $row] $orientation
  }
}

set outer_bank [expr {$centre - $crossbar_half - $macro_width - 3 * $column_pitch}]
set tracker_channel [expr {$outer_bank - $core_left - $macro_width}]
if {$tracker_channel < $channel} {
  utl::error FLW 922 "the core is too narrow: [format %.1f $tracker_channel] um left between trackers and banks"
}

# tag trackers: port 0 at the west end, port 1 at the east end, flush with the core edge and facing inwards
set east_end [expr {$core_left + floor(($core_right - $core_left - $macro_width) / 0.054) * 0.054}]
foreach {port x orientation} [list 0 $core_left MY 1 $east_end R0] {
  put [dict get $trackers $port lo] $x [lindex $rows 0] $orientation
  put [dict get $trackers $port hi] $x [lindex $rows 1] $orientation
}

# keep-outs
set boxes {}
foreach inst [concat [dict values $banks] [dict values [dict get $trackers 0]] [dict values [dict get $trackers 1]]] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($micron)}]
  set right [expr {[$box xMax] / double($micron)}]
  set bottom [expr {[$box yMin] / double($micron)}]
  set top [expr {[$box yMax] / double($micron)}]
  lappend boxes [list $left $bottom $right $top]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $right $bottom [expr {$right + $escape}] $top] -soft
  } else {
    create_blockage -region [list [expr {$left - $escape}] $bottom $left $top] -soft
  }
}

set soft 0
foreach a $boxes {
  lassign $a a_left a_bottom a_right a_top
  foreach b $boxes {
    lassign $b b_left b_bottom b_right b_top
    set gap [expr {$b_left - $a_right}]
    if {$gap > 0 && $gap < $narrow && $a_bottom < $b_top && $b_bottom < $a_top} {
      create_blockage -region [list $a_right [expr {max($a_bottom, $b_bottom)}] $b_left [expr {min($a_top, $b_top)}]] -soft
      incr soft
    }
    set gap [expr {$b_bottom - $a_top}]
    if {$gap > 0 && $gap < $narrow && $a_left < $b_right && $b_left < $a_right} {
      create_blockage -region [list [expr {max($a_left, $b_left)}] $a_top [expr {min($a_right, $b_right)}] $b_bottom] -soft
      incr soft
    }
  }
}

utl::info FLW 923 "floorplan: core [format %.1f [expr {$core_right - $core_left}]] x [format %.1f [expr {$core_top - $core_bottom}]] um,\
  band [format %.1f $band] um, bank channels $channel um, tracker channels [format %.1f $tracker_channel] um, $soft soft blockages"
