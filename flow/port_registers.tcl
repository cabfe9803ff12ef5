# port registers under their own pins
# Each link pin's register is put in the band right above the pin and held there through global placement, so
# that the placer builds both ports' bands alike, as translated copies, and keeps their nets off the other
# channels. Registers take eight rows, so eight pins share one register width.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set register_rows 8

proc port_register {iterm depth} {
  if {$depth > 4} { return "" }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match {SDFH*} $master]} { return $inst }
  if {![string match {BUF*} $master] && ![string match {INV*} $master]} { return "" }
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$other eq $iterm || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach next [$net getITerms] {
      if {$next eq $other} continue
      set found [port_register $next [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set ::port_registers {}
set order {}
foreach bterm [$block getBTerms] {
  if {![string match {p[01]_*} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}

set index 0
foreach pin [lsort -integer -index 0 $order] {
  lassign $pin x bterm
  set register ""
  foreach iterm [[$bterm getNet] getITerms] {
    set register [port_register $iterm 0]
    if {$register ne ""} break
  }
  if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} continue

  set width [[$register getMaster] getWidth]
  set left [expr {[$core xMin] + round(($x - $width / 2 - [$core xMin]) / double($site)) * $site}]
  set bottom [expr {[$core yMin] + ($index % $register_rows) * $row_height}]
  $register setOrient [expr {$index % $register_rows % 2 ? "MX" : "R0"}]
  $register setLocation $left $bottom
  $register setPlacementStatus FIRM
  lappend ::port_registers $register
  incr index
}

utl::info FLW 940 "[llength $::port_registers] port registers held under their pins"
