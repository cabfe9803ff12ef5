set out $::env(VIEWS_DIR)
set work $out/work

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $out/derrick_mhx_FF.spef

# the stand-alone func constraints, read with no helper loaded
read_sdc $out/derrick_mhx_func.sdc
write_sdc -no_timestamp $work/func_stand_alone.sdc

# reference registers against the mean arrival at FF
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set in [open $work/reference_SS.txt]
set facts [open $work/reference_FF.txt w]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line clock name
  set mean [mean_clock_arrival $clock]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} { error "views_sdc_check: no $clock arrival at $name" }
  set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
  puts $facts [list $clock $name [format %.1f $mean] [format %.1f $arrival] [format %.1f [expr {$arrival - $mean}]]]
}
close $facts
close $in
