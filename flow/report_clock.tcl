# clock arrival, depth and register-file taps of a built tree at one corner (CLOCK_CORNER SS or FF), one session a corner
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set clock_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/results/asap7/derrick_mhx/$variant/4_cts.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock"}]
if {$corner ni {SS FF}} {
  error "CLOCK_CORNER must be SS or FF, not $corner"
}
if {![file exists $clock_db]} {
  error "no database $clock_db"
}

# one corner's views
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $library/fakeregfile_128x64.lib
read_db $clock_db
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the flow's estimate of clock wires, unless parasitics are given
if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set ::clock_tree_built 1
read_sdc constraints/derrick_mhx_func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef [file tail $::env(CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set label [file tail [file dirname $clock_db]]_[file rootname [file tail $clock_db]]_$corner
file mkdir $out_dir
set report [open $out_dir/$label.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "database $clock_db, corner $corner, $parasitics, rise arrival (late)"

# tree walk from the clk port
# Each sink keeps its depth (tree cells from the port, clock gates included) and the masters on its way.
set aclk_gate [$block findInst u_aclk_gate.u_icg]
set sinks {}
set queue [list [list [[$block findBTerm clk] getNet] 0 {} 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net depth masters behind_aclk behind_gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [list $iterm file $depth $masters]
    } elseif {[string match {ICG*} $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      if {$inst eq $aclk_gate} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] [concat $masters $master] 1 $behind_gate]
      } else {
        lappend sinks [list $iterm gate $depth $masters]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] [concat $masters $master] $behind_aclk 1]
        }
      }
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] [concat $masters $master] $behind_aclk $behind_gate]
      }
    } elseif {[string match {*CLK*} $pin]} {
      if {$behind_aclk} {
        set group aclk
      } elseif {$behind_gate} {
        set group clk_gated
      } else {
        set group clk_free
      }
      lappend sinks [list $iterm $group $depth $masters]
    }
  }
}

# arrivals in one pass over the clock pins
set arrival [dict create]
foreach entry $sinks {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict set arrival $iterm [get_property [get_pins $name] arrival_max_rise]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return [list 0 nan nan nan nan] }
  set mean [expr "([join $sorted +]) / double($count)"]
  return [list $count $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# groups
set groups [dict create]
foreach entry $sinks {
  lassign $entry iterm group depth masters
  set name [[$iterm getInst] getName]
  dict lappend groups $group $entry
  if {$group in {clk_free clk_gated}} {
    dict lappend groups clk $entry
    if {[string match {g_host*} $name]} { dict lappend groups clk_host $entry }
  }
  if {$group eq "aclk" && [string match {g_host*} $name]} { dict lappend groups aclk_host $entry }
}
say ""
say [format "%-10s %6s %8s %8s %8s %8s %6s %6s %6s" group pins mean min max spread depth_lo depth_mean depth_hi]
foreach group {clk clk_free clk_gated clk_host aclk aclk_host gate file} {
  if {![dict exists $groups $group]} {
    say [format "%-10s %6d" $group 0]
    continue
  }
  set entries [dict get $groups $group]
  lassign [stats [lmap entry $entries { dict get $arrival [lindex $entry 0] }]] count mean low high spread
  lassign [stats [lmap entry $entries { lindex $entry 2 }]] - depth_mean depth_low depth_high
  say [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %6d %6.1f %6d" $group $count $mean $low $high $spread \
    [expr {int($depth_low)}] $depth_mean [expr {int($depth_high)}]]
}

# the commonest paths of each group, by masters
say ""
foreach group {clk_free clk_gated aclk file} {
  if {![dict exists $groups $group]} continue
  set counts [dict create]
  foreach entry [dict get $groups $group] {
    set key [join [lmap master [lindex $entry 3] { regsub {_ASAP7_75t_} $master {_} }] " "]
    dict incr counts $key
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  say "$group paths ([expr {[llength $ranked] / 2}] kinds), commonest:"
  foreach {key count} [lrange $ranked 0 5] {
    say [format "  %6d  %s" $count $key]
  }
}

# stage delays along the median sink of each group
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
foreach group {clk_free clk_gated clk_host aclk file} {
  if {![dict exists $groups $group]} continue
  set ordered [lsort -real -index 1 [lmap entry [dict get $groups $group] { list [lindex $entry 0] [dict get $arrival [lindex $entry 0]] }]]
  lassign [lindex $ordered [expr {[llength $ordered] / 2}]] iterm sink_arrival
  set stages {}
  set current $iterm
  while {1} {
    set driver [driver_of [$current getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    set stages [linsert $stages 0 [format "%s %.0f/%.0f" [regsub {_ASAP7_75t_} [[$inst getMaster] getName] {_}] [pin_arrival $input] [pin_arrival $driver]]]
    set current $input
  }
  say "$group median sink [[$iterm getInst] getName] at [format %.1f $sink_arrival] ps, cell input/output arrival:"
  say "  [join $stages {, }]"
}

# register-file taps
# Each macro clock pin against the registers that launch into its inputs and capture its outputs.
proc clock_arrival_of {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK rclk wclk}} {
      set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
      if {[llength $pin]} { return [get_property $pin arrival_max_rise] }
    }
  }
  return ""
}
# registers that launch into or capture from a set of pins, through combinational cells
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
      dict set seen $inst 1
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match {ICG*} $master]} continue
      if {[string match {DFF*} $master] || [string match {SDF*} $master] || [string match {DLL*} $master]} {
        dict set registers $inst 1
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "backward" ? [$next isInputSignal] : [$next isOutputSignal]} { lappend queue $next }
      }
    }
  }
  return [dict keys $registers]
}

set clk_mean [lindex [stats [lmap entry [dict get $groups clk] { dict get $arrival [lindex $entry 0] }]] 1]
say ""
say [format "%-22s %8s %8s %8s %8s %8s %8s %8s %9s" macro clock launch_mn launch_lo capt_mn capt_hi ahead lead hold_in]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]] {
  set name [$inst getName]
  set clock [get_property [get_pins $name/rclk] arrival_max_rise]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set inputs [lmap pin $inputs { expr {[get_property $pin name] in {rclk wclk} ? [continue] : $pin} }]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  set launch [lmap owner [cone_registers [lmap pin $inputs { sta::sta_to_db_pin $pin }] backward] { clock_arrival_of $owner }]
  set capture [lmap owner [cone_registers [lmap pin $outputs { sta::sta_to_db_pin $pin }] forward] { clock_arrival_of $owner }]
  lassign [stats $launch] - launch_mean launch_low
  lassign [stats $capture] - capture_mean - capture_high
  set hold_slack [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_min }]]
  set ahead [expr {[llength $launch] ? $launch_mean - $clock : "nan"}]
  set row [list $clock $launch_mean $launch_low $capture_mean $capture_high $ahead [expr {$clk_mean - $clock}] $hold_slack]
  say [format "%-22s %8s %8s %8s %8s %8s %8s %8s %9s  (%d launch, %d capture)" $name \
    {*}[lmap value $row { expr {$value in {nan NaN} || ![string is double -strict $value] ? "-" : [format %.1f $value]} }] \
    [llength $launch] [llength $capture]]
}

# cells by name, for the repair count
set prefixes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^([a-z_]+)} [$inst getName] -> prefix]} continue
  if {$prefix in {hold clkbuf delaybuf clkload rebuffer split gain wire input output place clone}} {
    dict incr prefixes $prefix
  }
}
say ""
say "instances [llength [$block getInsts]], by name: $prefixes"
say "worst hold [format %.1f [sta::worst_slack -min]] ps, worst setup [format %.1f [sta::worst_slack -max]] ps"
close $report
