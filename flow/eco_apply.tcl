# swapMaster in a session without the incremental global router keeps every wire
read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
set applied 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} continue
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] != 3} { error "ECO: unreadable swap line '$line'" }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "ECO: $name is not in the routed database" }
  if {[[$inst getMaster] getName] ne $from} { error "ECO: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "ECO: no master $to" }
  if {![$inst swapMaster $master]} { error "ECO: $name cannot take $to" }
  incr applied
}
close $list
utl::info FLW 973 "ECO: $applied masters swapped in the routed database"
write_db $::env(RESULTS_DIR)/5_2_route.odb
