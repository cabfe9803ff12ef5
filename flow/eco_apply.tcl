# the repaired database: the router's DEF with the swapped masters, read into a fresh database, so that no wire is
# lost (flow/eco.tcl)
set swaps [dict create]
set list [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
foreach line [split [read $list] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 3} { error "ECO: unreadable swap line '$line'" }
  lassign $line name from to
  # names compare without the escapes that either side may carry
  dict set swaps [string map {\\ ""} $name] [list $from $to]
}
close $list

# masters of the swapped components, in the COMPONENTS section only
set source [open $::env(RESULTS_DIR)/5_2_route_pre_eco.def]
set target [open $::env(RESULTS_DIR)/5_2_route_eco.def w]
set section ""
set applied 0
while {[gets $source line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set section components }
  if {[regexp {^END COMPONENTS} $line]} { set section "" }
  if {$section eq "components" && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead name gap master rest]} {
    set key [string map {\\ ""} $name]
    if {[dict exists $swaps $key]} {
      lassign [dict get $swaps $key] from to
      if {$master ne $from} { error "ECO: $key is $master in the DEF, not $from" }
      set line "$lead$name$gap$to$rest"
      incr applied
    }
  }
  puts $target $line
}
close $source
close $target
if {$applied != [dict size $swaps]} {
  error "ECO: $applied of [dict size $swaps] swaps found in the DEF"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_route_eco.def
utl::info FLW 973 "ECO: $applied masters swapped in a database read from the routed DEF"
write_db $::env(RESULTS_DIR)/5_2_route.odb
