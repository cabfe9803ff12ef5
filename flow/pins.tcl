# pins on M5, on its own track grid
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set die_width [expr {$die_right - $die_left}]
set track 0.048

# the M5 tracks start 12 nm from the origin
proc on_track {x} {
  return [format %.3f [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]]
}

# link channels, south edge
# port 1 is port 0 moved by half the die width, so both ports see the same pin pattern
set order {}
set list_file [open [file join [file dirname [info script]] link_pin_order.txt]]
foreach line [split [read $list_file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend order $line
  }
}
close $list_file

set per_port [expr {[llength $order] / 2}]
set half [expr {$die_width / 2}]
set pitch [expr {floor($half / $per_port / $track) * $track}]
set port_shift [expr {round($half / $track) * $track}]
set first [on_track [expr {$die_left + ($half - $pitch * ($per_port - 1)) / 2}]]
utl::info FLW 910 "link pins: $per_port a port at [format %.3f $pitch] um, port 1 shifted by [format %.3f $port_shift] um"

set index 0
foreach pin $order {
  set port [expr {$index / $per_port}]
  set x [expr {$first + $port * $port_shift + ($index % $per_port) * $pitch}]
  place_pin -pin_name $pin -layer M5 -location [list [format %.3f $x] $die_bottom] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# north edge: clock, resets and AXI4-Lite in the middle, over the register block
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set middle [list axi_aresetn \
  axi_awvalid axi_awready {*}[bits axi_awaddr 12] {*}[bits axi_awprot 3] \
  axi_wvalid axi_wready {*}[bits axi_wdata 32] {*}[bits axi_wstrb 4] \
  axi_bvalid axi_bready {*}[bits axi_bresp 2] \
  clk rst_n aclk_en \
  axi_arvalid axi_arready {*}[bits axi_araddr 12] {*}[bits axi_arprot 3] \
  axi_rvalid axi_rready {*}[bits axi_rdata 32] {*}[bits axi_rresp 2]]
set north_pitch [expr {4 * $track}]
set middle_width [expr {$north_pitch * ([llength $middle] - 1)}]
set middle_left [on_track [expr {$die_left + ($die_width - $middle_width) / 2}]]
set middle_right [expr {$middle_left + $middle_width}]

set index 0
foreach pin $middle {
  set x [expr {$middle_left + $index * $north_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list [format %.3f $x] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# scan: each chain's input and output side by side, sixteen chains on each side of the middle group
set scan_en_x [on_track [expr {$middle_left - 2 * $north_pitch}]]
place_pin -pin_name scan_en -layer M5 -location [list $scan_en_x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary

set chains 32
set side_width [expr {$middle_left - 4 * $north_pitch - $die_left}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set slot [expr {$chain % ($chains / 2)}]
  set x [expr {$die_left + ($slot + 0.5) * $side_width / ($chains / 2)}]
  if {$chain >= $chains / 2} {
    set x [expr {$x + $middle_right + 4 * $north_pitch - $die_left}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [on_track $x] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [on_track [expr {$x + $north_pitch}]] $die_top] -pin_size {0.024 0.192} -force_to_die_boundary
}
