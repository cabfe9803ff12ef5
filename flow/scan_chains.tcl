# the clock branch at the root that drives a register clock pin: clk, aclk, or empty when the trace fails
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

# next scan stage behind a net: a flop's SI, a scan output port, or nothing; buffers and hold delay cells are passed
# through
proc scan_next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {([string match {BUF*} $master] || [string match {HB*} $master]) && [$iterm isInputSignal]} {
      set found [scan_next_stage [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne {}} { return $found }
    }
  }
  return {}
}

# each chain from scan_in to scan_out: {length branch end}, where branch lists the clock branches of its registers
# and end is the scan output it reaches, or empty
proc scan_chains {block chains limit} {
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set branches {}
    set end ""
    while 1 {
      lassign [scan_next_stage $net] kind object
      if {$kind eq "flop"} {
        incr length
        set branch [clock_root [$object findITerm CLK]]
        if {$branch ni $branches} { lappend branches $branch }
        set net [[$object findITerm QN] getNet]
        if {$length > $limit} break
      } else {
        if {$kind eq "port"} { set end $object }
        break
      }
    }
    lappend result [list $length $branches $end]
  }
  return $result
}
