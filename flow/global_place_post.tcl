# the port registers stay where global placement held them, but legalization may move them
foreach register $::port_registers {
  $register setPlacementStatus PLACED
}

source [file join [file dirname [info script]] scan_stitch.tcl]
