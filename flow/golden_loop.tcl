# worst slack of the golden lookup loop per requester and bank, at one corner: SS for setup, FF for hold
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set results build/flow/results/asap7/derrick_mhx/$variant
set database [expr {[info exists ::env(GOLDEN_DB)] ? $::env(GOLDEN_DB) : "$results/6_final.odb"}]
set parasitics [expr {[info exists ::env(GOLDEN_SPEF)] ? $::env(GOLDEN_SPEF) : "[file rootname $database].spef"}]
set output [expr {[info exists ::env(GOLDEN_OUT)] ? $::env(GOLDEN_OUT) : "build/handoff_checks"}]
set run [expr {[info exists ::env(GOLDEN_RUN)] ? $::env(GOLDEN_RUN) : $variant}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

if {$corner eq "SS"} {
  set delay max
  set check setup
} elseif {$corner eq "FF"} {
  set delay min
  set check hold
} else {
  puts "golden loop: corner $corner is neither SS nor FF"
  exit 1
}
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    puts "golden loop: $file is missing"
    exit 1
  }
}

# libraries of the corner
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $library/fakeregfile_128x64.lib
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the routed database has its clock tree, so clocks are propagated
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc constraints/derrick_mhx_func.sdc
read_spef $parasitics

# requesters and their lanes: lane 4 x port + 2 x completion + read
set requesters {0 {port 0 issue} 1 {port 0 completion} 2 {port 1 issue} 3 {port 1 completion}}
set owners {0 {g_port[0].u_arb} 1 {g_port[0].u_checker g_port[0].u_tracker} 2 {g_port[1].u_arb}
  3 {g_port[1].u_checker g_port[1].u_tracker}}

# register groups by name
# Synthesis flattens each packed array into one bit index, so the lane of a crossbar register follows from the
# index and the width of one lane's share: 6 entries of 31 bits, 6 bank numbers of 4 bits, 16 bank requests,
# 3-bit pointers and 32-bit returns.
set lane_share {queue 186 queue_bank 24 head 3 tail 3 count 3 occupied 1 head_request 16 lk_pop 1 rt 32
  rt_valid 1}
set groups [dict create]
set macros [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[regexp {^u_golden\.g_bank\[(\d+)\]\.u_bank\.} $name -> bank]} { dict set macros $bank $inst }
    continue
  }
  if {![regexp {^(SDF|DFF)} [$master getName]]} continue
  if {[regexp {^u_golden\.u_xbar\.(\w+)\[(\d+)\]} $name -> register index] && [dict exists $lane_share $register]} {
    set lane [expr {$index / [dict get $lane_share $register]}]
    set requester [expr {$lane / 2}]
    if {$register in {rt rt_valid lk_pop}} {
      dict lappend groups return,$requester $cell
    } else {
      dict lappend groups lane,$requester $cell
    }
  } elseif {[regexp {^u_golden\.g_bank\[(\d+)\]\.u_bank\.(read|result)_(valid|op|slot|operand|lane|select|entry)\M} \
               $name -> bank stage]} {
    dict lappend groups $stage,$bank $cell
  } else {
    dict for {requester prefixes} $owners {
      foreach prefix $prefixes {
        if {[string first "$prefix." $name] == 0} { dict lappend groups requester,$requester $cell }
      }
    }
  }
}

set errors {}
foreach key [concat [lmap requester {0 1 2 3} {list lane,$requester return,$requester requester,$requester}] \
               [lmap bank [lsort -integer [dict keys $macros]] {list read,$bank result,$bank}]] {
  foreach group $key {
    if {![dict exists $groups $group]} { lappend errors "no register found for group $group" }
  }
}
if {[dict size $macros] != 16} { lappend errors "[dict size $macros] bank macros found, 16 expected" }
if {[llength $errors]} {
  foreach error $errors { puts "error: $error" }
  exit 1
}

proc instance_of {pin} {
  [sta::sta_to_db_pin $pin] getInst
}

# worst path per endpoint between two register groups, as {slack startpoint endpoint} rows
proc worst_paths {from to} {
  set rows {}
  foreach path [find_timing_paths -from $from -to $to -path_delay $::delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend rows [list [get_property $path slack] [instance_of [get_property $path startpoint]] \
                    [instance_of [get_property $path endpoint]]]
  }
  return $rows
}

proc worst {rows} {
  lindex [lsort -real -index 0 $rows] 0 0
}

# bank of a bank register, and requester of a return register, by name
proc bank_of {inst} {
  regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
  return $bank
}

proc requester_of {inst} {
  regexp {\.(\w+)\\?\[(\d+)\\?\]} [$inst getName] -> register index
  expr {$index / [dict get $::lane_share $register] / 2}
}

# requester to lane queue, and return register to requester
set slacks [dict create]
set loop_registers [dict create]
foreach requester {0 1 2 3} {
  set rows [worst_paths [dict get $groups requester,$requester] [dict get $groups lane,$requester]]
  if {![llength $rows]} {
    lappend errors "no path from [dict get $requesters $requester] to its lane queue"
  } else {
    dict set slacks $requester,to_lane [worst $rows]
    foreach row $rows { dict set loop_registers $requester [[lindex $row 1] getName] [lindex $row 1] }
  }
  set rows [worst_paths [dict get $groups return,$requester] [dict get $groups requester,$requester]]
  if {![llength $rows]} {
    lappend errors "no path from the return registers to [dict get $requesters $requester]"
  } else {
    dict set slacks $requester,returned [worst $rows]
    foreach row $rows { dict set loop_registers $requester [[lindex $row 2] getName] [lindex $row 2] }
  }
}

# lane queue to bank input register, one search per requester over all banks
set bank_inputs [concat {*}[lmap bank {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {dict get $groups read,$bank}]]
foreach requester {0 1 2 3} {
  set by_bank [dict create]
  foreach row [worst_paths [dict get $groups lane,$requester] $bank_inputs] {
    dict lappend by_bank [bank_of [lindex $row 2]] $row
  }
  for {set bank 0} {$bank < 16} {incr bank} {
    if {[dict exists $by_bank $bank]} {
      dict set slacks $requester,$bank,lane [worst [dict get $by_bank $bank]]
    } else {
      lappend errors "no path from the lane queue of [dict get $requesters $requester] to bank $bank"
    }
  }
}

# bank output register to return register, one search per bank over all requesters
set returns [concat {*}[lmap requester {0 1 2 3} {dict get $groups return,$requester}]]
for {set bank 0} {$bank < 16} {incr bank} {
  set by_requester [dict create]
  foreach row [worst_paths [dict get $groups result,$bank] $returns] {
    dict lappend by_requester [requester_of [lindex $row 2]] $row
  }
  foreach requester {0 1 2 3} {
    if {[dict exists $by_requester $requester]} {
      dict set slacks $requester,$bank,bank [worst [dict get $by_requester $requester]]
    } else {
      lappend errors "no path from bank $bank to the return registers of [dict get $requesters $requester]"
    }
  }
}

if {[llength $errors]} {
  foreach error $errors { puts "error: $error" }
  puts "golden loop: [llength $errors] path groups not found, no table written"
  exit 1
}

# distance from the centroid of the requester's loop registers to the centre of each bank macro
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set distances [dict create]
set farthest [dict create]
foreach requester {0 1 2 3} {
  set x 0.0
  set y 0.0
  set count [dict size [dict get $loop_registers $requester]]
  foreach inst [dict values [dict get $loop_registers $requester]] {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x / $count}]
    set y [expr {$y + $inst_y / $count}]
  }
  dict set centroids $requester [list [expr {$x / $micron}] [expr {$y / $micron}] $count]
  set longest -1
  for {set bank 0} {$bank < 16} {incr bank} {
    lassign [centre [dict get $macros $bank]] macro_x macro_y
    set distance [expr {(abs($macro_x - $x) + abs($macro_y - $y)) / $micron}]
    dict set distances $requester,$bank $distance
    if {$distance > $longest} {
      set longest $distance
      dict set farthest $requester $bank
    }
  }
}

# layout for flow/macro_picture.py with the die, core, macros, crossbar cells and each requester's loop registers
file mkdir $output
set dump [open $output/golden_loop_layout_$corner.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set label tracker
    regexp {^u_golden\.g_bank\[(\d+)\]} $name -> label
    puts $dump "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] $label"
  } elseif {[string first u_golden.u_xbar. $name] == 0} {
    puts $dump "crossbar [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
  }
}
foreach requester {0 1 2 3} {
  foreach inst [dict values [dict get $loop_registers $requester]] {
    lassign [centre $inst] x y
    puts $dump "register $requester [expr {round($x)}] [expr {round($y)}]"
  }
}
close $dump

# a bank's own paths, and the whole loop through it with the paths that all banks share
foreach requester {0 1 2 3} {
  for {set bank 0} {$bank < 16} {incr bank} {
    set own [expr {min([dict get $slacks $requester,$bank,lane], [dict get $slacks $requester,$bank,bank])}]
    dict set banks $requester,$bank $own
    dict set loops $requester,$bank [expr {min($own, [dict get $slacks $requester,to_lane], [dict get $slacks $requester,returned])}]
  }
}

proc figure {value} {
  format %+.1f $value
}

proc text_table {channel values} {
  set line [format %-18s requester]
  for {set bank 0} {$bank < 16} {incr bank} { append line "[format %8s $bank] " }
  append line [format "%10s %10s" "to lane" "returned"]
  puts $channel $line
  foreach requester {0 1 2 3} {
    set line [format %-18s [dict get $::requesters $requester]]
    for {set bank 0} {$bank < 16} {incr bank} {
      set mark [expr {$bank == [dict get $::farthest $requester] ? "*" : " "}]
      append line [format %9s [figure [dict get $values $requester,$bank]]$mark]
    }
    append line [format "%10s %10s" [figure [dict get $::slacks $requester,to_lane]] \
      [figure [dict get $::slacks $requester,returned]]]
    puts $channel $line
  }
}

# plain text
set text [open $output/golden_loop_$corner.txt w]
puts $text "golden lookup loop, worst $check slack in ps at $corner, func mode, written by flow/golden_loop.tcl"
puts $text "run $run, database $database, parasitics $parasitics"
puts $text "The star marks the bank farthest from the requester. The columns to lane (requester to lane queue) and"
puts $text "returned (return register to requester) hold the paths that the loops through all banks share."
puts $text ""
puts $text "whole loop, the worst of requester to lane queue, lane queue to bank input register, bank output register to"
puts $text "return register, and return register to requester"
text_table $text $loops
puts $text ""
puts $text "bank paths, the worst of lane queue to bank input register and bank output register to return register"
text_table $text $banks
puts $text ""
puts $text "segments in ps, distance in um from the centroid of the requester's loop registers to the bank macro centre"
foreach requester {0 1 2 3} {
  lassign [dict get $centroids $requester] x y count
  puts $text "[dict get $requesters $requester]: $count loop registers centred at [format %.1f $x] [format %.1f $y] um,\
    requester to lane queue [figure [dict get $slacks $requester,to_lane]],\
    return register to requester [figure [dict get $slacks $requester,returned]]"
  for {set bank 0} {$bank < 16} {incr bank} {
    puts $text [format "  bank %2d  lane queue to bank %7s  bank to return register %7s  distance %6.1f um" $bank \
      [figure [dict get $slacks $requester,$bank,lane]] [figure [dict get $slacks $requester,$bank,bank]] \
      [dict get $distances $requester,$bank]]
  }
}
close $text

# table for the specification: the bank's own paths and the shared ones, the farthest bank in bold
set table [open $output/golden_loop_$corner.rst w]
puts $table ".. generated by flow/golden_loop.tcl (make golden-loop) from [file tail $database] and [file tail $parasitics] of run $run"
puts $table ""
puts $table ".. list-table:: Worst $check slack of the lookup loop at $corner (ps)"
puts $table "   :header-rows: 1"
puts $table "   :stub-columns: 1"
puts $table ""
puts $table "   * - Requester"
for {set bank 0} {$bank < 16} {incr bank} { puts $table "     - $bank" }
puts $table "     - to lane queue"
puts $table "     - from return register"
foreach requester {0 1 2 3} {
  puts $table "   * - [dict get $requesters $requester]"
  for {set bank 0} {$bank < 16} {incr bank} {
    set value [figure [dict get $banks $requester,$bank]]
    if {$bank == [dict get $farthest $requester]} { set value "**$value**" }
    puts $table "     - $value"
  }
  puts $table "     - [figure [dict get $slacks $requester,to_lane]]"
  puts $table "     - [figure [dict get $slacks $requester,returned]]"
}
close $table

puts [exec cat $output/golden_loop_$corner.txt]
