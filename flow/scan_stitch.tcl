# scan chains by location, after global placement
# clk and aclk registers go on chains of their own, so no chain changes clock branch at the root and none needs a
# lockup latch there. Each chain is a band of registers sorted by x, walked up and down in y.

set block [ord::get_db_block]
set chains 32

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[llength [$net getBTerms]] > 0} { return clk }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match {u_aclk_gate.*} [$inst getName]]} { return aclk }
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set iterm $pin
          break
        }
      }
    }
  }
  return ""
}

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
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {[llength $band] == 0} {
      utl::error FLW 931 "chain $chain would be empty"
    }
    set band [lsort -integer -index 1 [expr {$part % 2 ? "-decreasing" : "-increasing"}] $band]
    set order [lmap flop $band { lindex $flop 2 }]
    if {[first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
      $port connect $previous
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
