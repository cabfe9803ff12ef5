# clock structure after the tree: the aclk gate near the root, register files ahead of their flops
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

# aclk gate
# The builder pads the gate's clock input to the registers' latency as if the gate were a register, and the aclk
# tree then comes on top. The gate is moved to the point of the clk tree that lines its registers up with the clk
# registers, and the delay buffers left without load are removed.
set gate_clock [$gate findITerm CLK]
set below_gate [expr {$aclk_mean - [get_property [sta_pin $gate_clock] arrival_max_rise]}]
set target [expr {$clk_mean - $below_gate}]
set taps {}
set iterm $gate_clock
while {1} {
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    lappend taps [list $net 0.0]
    break
  }
  lappend taps [list $net [get_property [sta_pin $driver] arrival_max_rise]]
  set iterm [[$driver getInst] findITerm A]
  if {$iterm eq "NULL"} break
}
set chosen ""
foreach tap $taps {
  lassign $tap net net_arrival
  if {$net_arrival <= $target} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  utl::error FLW 952 "no point on the clk tree arrives before [format %.1f $target] ps for the aclk gate"
}
set old_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $chosen
set removed 0
set net $old_net
while {[llength [$net getITerms]] == 1} {
  set driver [driver_of $net]
  if {$driver eq ""} break
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  set net $input
}
utl::info FLW 953 "aclk gate moved to net [$chosen getName] (target [format %.1f $target] ps), $removed delay buffers removed"

# register files
# Each register file gets a tree buffer of its own beside its clock pins, fed from a net of the free-running clk
# tree within 30 um (never behind a clock gate). The tap is chosen so that the macro is clocked about 60 ps ahead of
# the clk registers: the 50 ps hold of its inputs is then met by the clock rather than by hold buffers. A tap is
# judged by the arrival it gives at the macro, tried in order of the arrival expected.
set early [expr {$clk_mean - 60}]
set reach [expr {30 * $micron}]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set free_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend free_nets [list $x $y $next [get_property [sta_pin [$inst findITerm Y]] arrival_max_rise]]
    lappend queue $next
  }
}
set files [dict create]
foreach entry $::register_file_clocks {
  lassign $entry name pin
  dict lappend files $name $pin
}
# a first tap from the expected delay, then up to three rounds that correct it by the arrival measured
set drivers [dict create]
set extras [dict create]
set index 0
dict for {name pins} $files {
  set driver [odb::dbInst_create $block $master clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] connect $net
  }
  lassign [[[$block findInst $name] findITerm rclk] getAvgXY] ok px py
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  dict set drivers $name $driver
  dict set extras $name 90.0
  incr index
}

proc choose_tap {inst extra free_nets reach early} {
  lassign [[$inst findITerm rclk] getAvgXY] ok px py
  set best ""
  set best_error 1e9
  foreach tap $free_nets {
    lassign $tap x y net tap_arrival
    if {abs($x - $px) + abs($y - $py) > $reach} continue
    set error [expr {abs($tap_arrival + $extra - $early)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  return $best
}

proc hang {driver tap} {
  lassign $tap x y net tap_arrival
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

set best [dict create]
set pending [dict keys $files]
for {set round 0} {$round < 4 && [llength $pending]} {incr round} {
  foreach name $pending {
    set tap [choose_tap [$block findInst $name] [dict get $extras $name] $free_nets $reach $early]
    if {$tap eq ""} {
      utl::error FLW 954 "no free-running clk net within reach of $name"
    }
    hang [dict get $drivers $name] $tap
    dict set taps_used $name $tap
  }
  estimate_parasitics -placement
  set next {}
  foreach name $pending {
    set measured [get_property [sta_pin [[$block findInst $name] findITerm rclk]] arrival_max_rise]
    set tap [dict get $taps_used $name]
    dict set extras $name [expr {$measured - [lindex $tap 3]}]
    set error [expr {abs($measured - $early)}]
    if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 0]} {
      dict set best $name [list $error $tap]
    }
    if {$error > 12} { lappend next $name }
  }
  set pending $next
}

# each register file keeps the tap that came closest
dict for {name entry} $best {
  lassign $entry error tap
  hang [dict get $drivers $name] $tap
  utl::info FLW 956 [format "%s hung on %s, %.1f ps from the aim of %.1f ps" $name [[lindex $tap 2] getName] $error $early]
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
