# scan chains by location, after global placement
# clk and aclk registers go on chains of their own, so no chain changes clock branch at the root and none needs a
# lockup latch there. Each chain is a band of registers sorted by x, walked up and down in y.

set block [ord::get_db_block]
set chains 32

# every scan port gets a buffer of its own next to it, as the other ports have from the flow's port buffering;
# the scan inputs have no load until the stitch, so the flow's port buffering may have left them bare
set ::scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$::scan_buffer_master eq "NULL"} {
  utl::error FLW 933 "no BUFx2_ASAP7_75t_R master for the scan port buffers"
}

# this script is sourced inside a procedure of the flow, so the procedure below finds the block through odb
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set master $::scan_buffer_master
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

source [file join [file dirname [info script]] scan_chains.tcl]

set domains [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 930 "no clock root found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

set total [expr {[llength [dict get $domains clk]] + [llength [dict get $domains aclk]]}]
set aclk_chains [expr {max(1, round($chains * [llength [dict get $domains aclk]] / double($total)))}]
set chain_counts [dict create clk [expr {$chains - $aclk_chains}] aclk $aclk_chains]

# the first stage of a synchronizer never ends a chain, since its output is not settled
proc first_stage {inst} {
  return [regexp {reset_sync\.first_stage} [string map {\\ ""} [$inst getName]]]
}

set chain 0
foreach domain {clk aclk} {
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set count [dict get $chain_counts $domain]

  # the first chains take one register more than the rest, so no two chains of a branch differ by more than one
  set size [expr {[llength $flops] / $count}]
  set longer [expr {[llength $flops] % $count}]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$size + ($part < $longer)}]
    set band [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    if {[llength $band] == 0} {
      utl::error FLW 931 "chain $chain would be empty"
    }
    set band [lsort -integer -index 1 [expr {$part % 2 ? "-decreasing" : "-increasing"}] $band]
    set order [lmap flop $band { lindex $flop 2 }]
    if {[first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # the chain starts behind the scan input's port buffer: the flow's one if it made one, else a new one
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set previous ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set previous [[[$iterm getInst] findITerm Y] getNet]
      } else {
        utl::error FLW 934 "scan_in\[$chain\] reaches [[$iterm getInst] getName] before the stitch"
      }
    }
    if {$previous eq "" || $previous eq "NULL"} {
      set buffer [port_buffer $in_port "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $in_net
      set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # the scan output was tied low: its port buffer, or the port itself, moves to the end of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set tied [$port getNet]
    if {$driver ne "" && [string match {BUF*} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set tied [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      # a new buffer drives the port on a net of its own; the tie net is removed below once nothing else uses it
      set buffer [port_buffer $port "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      $port disconnect
      set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
      $port connect $port_net
      [$buffer findITerm Y] connect $port_net
    }

    # the tie cell goes with its net, which keeps the port's name and would short the port in a written netlist
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match {TIE*} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    incr chain
  }
}

utl::info FLW 932 "scan: $total registers on $chains chains, $aclk_chains of them on aclk"
