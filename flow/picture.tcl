# dumps the die, the macros and the placed cells by unit for flow/picture.py
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

set units {g_port[0]. port0 g_port[1]. port1 u_golden. golden u_regs. regs u_axil. regs u_conflict. conflict g_host hosts}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit other
  foreach {prefix group} $units {
    if {[string first $prefix $name] == 0} {
      set unit $group
      break
    }
  }
  puts $out "cell [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit"
}
close $out
