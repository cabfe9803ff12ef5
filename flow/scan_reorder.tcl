# scan chains reordered by clock branch, once the tree is built
# Stitched by location, a chain steps between leaf nets of the tree at random, and each step is a hold check
# across the skew of two branches that only buffers can meet. Each chain keeps its registers, and its order becomes
# the leaf nets in the order the chain first reaches them, with the registers of each leaf in their old order.
set block [ord::get_db_block]

proc source_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDFH*} $master]} { return $inst }
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# chains as stitched: each register's predecessor on its SI
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set previous [source_register [[$inst findITerm SI] getNet]]
  if {$previous eq ""} {
    lappend heads $inst
  } else {
    dict set next $previous $inst
  }
}

# each scan output's port buffer input (or the port, if it has none), by the register that ends its chain
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set tail_sink [dict create]
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  set sink $port
  set net [$port getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq ""} {
      utl::error FLW 962 "scan: [$port getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDFH*} $master]} break
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
      utl::error FLW 963 "scan: [$port getName] is driven through [$inst getName] ($master)"
    }
    if {$depth == 0} { set sink [$inst findITerm A] }
    set net [[$inst findITerm A] getNet]
  }
  if {![string match {SDFH*} $master]} {
    utl::error FLW 964 "scan: [$port getName] reaches no register within 16 buffers"
  }
  if {[dict exists $tail_sink $inst]} {
    utl::error FLW 965 "scan: [$inst getName] ends two chains"
  }
  dict set tail_sink $inst $sink
}

set moved 0
set groups 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }

  # the chain's input net, and the scan output's own port buffer, found from the port back to the chain's last
  # register (repair may have put buffers between them, which the moved port buffer leaves without a load)
  set input [[$head findITerm SI] getNet]
  set tail [lindex $chain end]
  if {![dict exists $tail_sink $tail]} {
    utl::error FLW 961 "scan: the chain that ends on [$tail getName] reaches no scan output"
  }
  set sink [dict get $tail_sink $tail]
  set order [dict create]
  foreach register $chain {
    dict lappend order [[[$register findITerm CLK] getNet] getName] $register
  }
  set reordered [concat {*}[dict values $order]]
  incr groups [dict size $order]
  if {[regexp {reset_sync\.first_stage} [string map {\\ ""} [[lindex $reordered end] getName]]]} {
    set reordered [linsert [lrange $reordered 0 end-1] end-1 [lindex $reordered end]]
  }

  set previous $input
  foreach register $reordered {
    set si [$register findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$register findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $previous
}

# buffers left without a load by the new order
set removed 1
set total_removed 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {INV*} $master]} continue
    if {[string match {clk*} [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  incr total_removed $removed
}
utl::info FLW 960 "scan: [llength $heads] chains reordered over $groups clock leaves, $moved SI pins moved, $total_removed buffers removed"
