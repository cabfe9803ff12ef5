# clock structure after the tree: the aclk gate and the register files hung on the clk tree by depth
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean {values} {
  return [expr "([join $values +]) / double([llength $values])"]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# register clock pins below a net, through tree buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {SDFH*} $master] || [string match {DLL*} $master]} {
        lappend sinks $iterm
      } elseif {[string match {BUF*} $master] || ([string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# one pass over the clock pins, since a lookup by name scans the netlist
proc sink_arrivals {iterms} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return [lmap iterm $iterms { dict get $arrivals $iterm }]
}

# arrivals as the builder left them
set gate [$block findInst u_aclk_gate.u_icg]
set aclk_sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
set all_sinks [clock_sinks [[$block findBTerm clk] getNet]]
set aclk_set [dict create]
foreach iterm $aclk_sinks { dict set aclk_set $iterm 1 }
set clk_sinks [lmap iterm $all_sinks { expr {[dict exists $aclk_set $iterm] ? [continue] : $iterm} }]
set clk_mean [mean [sink_arrivals $clk_sinks]]
set aclk_mean [mean [sink_arrivals $aclk_sinks]]
utl::info FLW 951 "tree as built: [llength $clk_sinks] clk registers at [format %.1f $clk_mean] ps, [llength $aclk_sinks] aclk registers at [format %.1f $aclk_mean] ps"

# the builder's delay buffers ahead of the aclk gate go first, so that no tap below is taken from them
set gate_clock [$gate findITerm CLK]
set net [$gate_clock getNet]
$gate_clock disconnect
set removed 0
while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
  set driver [driver_of $net]
  if {$driver eq ""} break
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  set net $input
}

# free-running clk tree: every net reached from the clk port through buffers, with its depth in buffers
set free_nets {}
set free_set [dict create]
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth
  set driver [driver_of $net]
  if {$driver eq ""} {
    set box [[$block findBTerm clk] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[$driver getInst] getLocation] x y
  }
  lappend free_nets [list $x $y $net $depth]
  dict set free_set $net $depth
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} { lappend queue [list $next [expr {$depth + 1}]] }
  }
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# levels below a net down to its registers, through buffers and clock gates
proc sink_depths {net} {
  set depths {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {SDFH*} $master] || [string match {DLL*} $master]} {
        lappend depths $depth
      } elseif {[string match {BUF*} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[string match {ICG*} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend queue [list $output [expr {$depth + 1}]] }
      }
    }
  }
  return $depths
}

proc nearest_net {free_nets depth x y} {
  set best ""
  set best_distance 1e18
  foreach tap $free_nets {
    lassign $tap tap_x tap_y net tap_depth
    if {$tap_depth != $depth} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# nets from the clk port down to a clock pin, indexed by depth
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [lreverse $nets]
}

# the free-running net at a depth that lies on the clock paths of most of the given registers, within reach of a point
proc shared_net {paths depth free_set {x 0} {y 0} {reach 1e18}} {
  set counts [dict create]
  foreach path $paths {
    set net [lindex $path $depth]
    if {$net eq "" || ![dict exists $free_set $net]} continue
    lassign [location_of $net] tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} continue
    dict incr counts $net
  }
  if {[dict size $counts] == 0} { return "" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# registers on the other end of the data paths from a set of pins, through combinational cells
proc cone_registers {iterms direction} {
  set registers [dict create]
  set seen [dict create]
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {$direction eq "backward" ? ![$other isOutputSignal] : [$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[dict exists $seen $inst]} continue
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match {ICG*} $master]} continue
      if {[string match {SDFH*} $master] || [string match {DLL*} $master]} {
        if {$direction eq "forward" && [[$other getMTerm] getName] in {SI SE}} continue
        dict set seen $inst 1
        dict set registers [$inst findITerm CLK] 1
        continue
      }
      dict set seen $inst 1
      foreach next [$inst getITerms] {
        if {[$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "backward" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend queue $next }
      }
    }
  }
  return [dict keys $registers]
}

proc location_of {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return {0 0} }
  return [[$driver getInst] getLocation]
}

set register_depth [median [sink_depths [[$block findBTerm clk] getNet]]]
utl::info FLW 957 "clk registers sit $register_depth levels below the clk port (median)"

# aclk gate
# The builder pads the gate's clock input as if the gate were a register, and the gate's weak output then drove the
# whole aclk tree: 123 ps at SS and 50 ps at FF in run route3, so aclk was balanced at SS and 48 ps early at FF.
# The gate now drives one BUFx24 beside it, as the register clock gates do, and hangs on the clock path of the clk
# registers that exchange data with aclk, at the depth that gives the aclk registers as many levels as those
# registers. Both paths are then the same cells and scale alike between corners.
set gate_output [$gate findITerm GCLK]
set aclk_net [$gate_output getNet]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set gate_buffer [odb::dbInst_create $block $master clkbuf_aclk_gate]
set gate_net [odb::dbNet_create $block clknet_aclk_gate]
$gate_net setSigType CLOCK
$gate_output disconnect
$gate_output connect $gate_net
[$gate_buffer findITerm A] connect $gate_net
[$gate_buffer findITerm Y] connect $aclk_net
lassign [$gate getLocation] gate_x gate_y
$gate_buffer setLocation $gate_x $gate_y
$gate_buffer setPlacementStatus PLACED

set aclk_depth [median [sink_depths $gate_net]]
set aclk_registers [lmap iterm $aclk_sinks { $iterm getInst }]
set aclk_inputs {}
set aclk_outputs {}
foreach inst $aclk_registers {
  set data [$inst findITerm D]
  if {$data ne "NULL"} { lappend aclk_inputs $data }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend aclk_outputs $iterm }
  }
}
set partners [dict create]
foreach iterm [concat [cone_registers $aclk_inputs backward] [cone_registers $aclk_outputs forward]] {
  if {![dict exists $aclk_set $iterm]} { dict set partners $iterm 1 }
}
set partner_paths [lmap iterm [dict keys $partners] { clock_path $iterm }]
set partner_depth [median [lmap path $partner_paths { expr {[llength $path] - 1} }]]
set tap_depth [expr {max(0, $partner_depth - $aclk_depth - 1)}]
set chosen [shared_net $partner_paths $tap_depth $free_set]
if {$chosen eq ""} {
  utl::error FLW 952 "no free-running clk net at depth $tap_depth on the paths of the aclk gate's partners"
}
$gate_clock connect $chosen
lassign [location_of $chosen] tap_x tap_y
utl::info FLW 953 [format "aclk gate hung on %s at depth %d (%d clk registers exchange data with aclk, %d levels deep; aclk registers %d levels below the gate's input), %.1f um away; %d delay buffers removed" \
  [$chosen getName] $tap_depth [dict size $partners] $partner_depth $aclk_depth \
  [expr {(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / double($micron)}] $removed]

# register files
# Each register file gets a BUFx24 of its own beside its clock pins, fed from the free-running net that lies on the
# clock paths of most of its launching registers, at the depth that puts the macro two levels ahead of them. A lead
# counted in buffers of a shared path scales with the corner, where a delay aimed at SS shrinks at FF.
# A tap further than 90 um adds a wire whose delay does not scale with the corner: in trial clktry, a tracker memory
# hung 173 um from its tap arrived 56 ps after its launching registers at SS and 71 ps after them at FF.
set lead 2
set reach [expr {90 * $micron}]
set files [dict create]
foreach entry $::register_file_clocks {
  lassign $entry name pin
  dict lappend files $name $pin
}
set index 0
dict for {name pins} $files {
  set inst [$block findInst $name]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $pins ? $iterm : [continue]} }]
  set launch_paths [lmap iterm [cone_registers $inputs backward] { clock_path $iterm }]
  set launch_depth [median [lmap path $launch_paths { expr {[llength $path] - 1} }]]
  set file_depth [expr {$launch_depth - $lead - 1}]
  set driver [odb::dbInst_create $block $master clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lassign [[$inst findITerm rclk] getAvgXY] ok px py
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  set tap [shared_net $launch_paths $file_depth $free_set $px $py $reach]
  set how "on the paths of its [llength $launch_paths] launching registers"
  if {$tap eq ""} {
    set tap [nearest_net $free_nets $file_depth $px $py]
    set how "nearest, none within reach on its launching registers' paths"
  }
  if {$tap eq ""} {
    utl::error FLW 954 "no free-running clk net at depth $file_depth for $name"
  }
  [$driver findITerm A] connect $tap
  lassign [location_of $tap] tap_x tap_y
  utl::info FLW 956 [format "%s hung on %s at depth %d (%s, %d levels deep), %.1f um away" $name [$tap getName] \
    $file_depth $how $launch_depth [expr {(abs($tap_x - $px) + abs($tap_y - $py)) / double($micron)}]]
  incr index
}
global_connect

detailed_placement
estimate_parasitics -placement
set clk_arrivals [sink_arrivals $clk_sinks]
set aclk_arrivals [sink_arrivals $aclk_sinks]
set file_arrivals {}
foreach entry $::register_file_clocks {
  lassign $entry name pin
  lappend file_arrivals [get_property [sta_pin [[$block findInst $name] findITerm $pin]] arrival_max_rise]
}
foreach {label values} [list "clk registers" $clk_arrivals "aclk registers" $aclk_arrivals "register files" $file_arrivals] {
  set sorted [lsort -real $values]
  utl::info FLW 955 [format "%s: %d pins, %.1f to %.1f ps, mean %.1f" $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [mean $sorted]]
}
