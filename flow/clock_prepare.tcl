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
