# register files come off the clock before the tree is built
# The builder would put them on its macro tree, which it balances apart from the registers. They are hung on the
# register tree afterwards, on a branch that clocks them ahead of the flops that drive their inputs.
set block [ord::get_db_block]
set ::register_file_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::register_file_clocks] register file clock pins held off the tree"

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the clock routes on M4 to M7 (12 to 20 ohm/um). On run
# route3's tree, M4's estimate came within 14 ps of the routed insertion at SS and the platform's 55 ps over it.
set_wire_rc -clock -layer M4
