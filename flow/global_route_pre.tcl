# global-route capacity by layer, ahead of the first global route
# Run route2 used the platform's 0.25 on every layer: M2 and M3 carried 46% of their capacity, M4 to M7 2 to 28%,
# and detailed routing spent two hours on two iterations, most of its violations end-of-line and spacing on the
# low layers. Less capacity on M2 and M3 moves wires up to the layers that have room.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2

# hold repair may use the platform's delay cells, which its don't-use list bars with every xp cell: run route3's
# clock stage built its 17,208 hold buffers as chains of up to seven BUFx2, 47% of their area in the south band
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# first register of each scan chain: its hold uncertainty carries the extra margin of GRT_HOLD_SLACK_MARGIN, so
# that the repair pads the wire from the scan input further than the others
source [file join [file dirname [info script]] scan_chains.tcl]
set block [ord::get_db_block]
set uncertainty [expr {8 + $::env(GRT_HOLD_SLACK_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set scan_firsts 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  lassign [scan_next_stage [$bterm getNet]] kind first
  if {$kind ne "flop"} { utl::error FLW 961 "[$bterm getName] reaches no register" }
  set_clock_uncertainty -hold $uncertainty [get_pins "[$first getName]/CLK"]
  incr scan_firsts
}
utl::info FLW 962 "hold uncertainty $uncertainty ps at the first register of $scan_firsts scan chains"
