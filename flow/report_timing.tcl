# placed timing at the slow corner: SS, 0.63 V, 100 C, with the derates and uncertainty of each mode's constraints
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
set results build/flow/results/asap7/derrick_mhx/$variant
set reports build/flow/reports/asap7/derrick_mhx/$variant
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $library/fakeregfile_128x64.lib
read_db $results/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc constraints/derrick_mhx_$mode.sdc
estimate_parasitics -placement

set summary [open $reports/timing_${stage}_$mode.txt w]
puts $summary "mode $mode, stage $stage, slow corner"
puts $summary "setup wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "hold wns [format %.1f [sta::worst_slack -min]] ps (ideal clocks, no hold repair yet)"
foreach clock {clk aclk} {
  if {[llength [get_clocks -quiet $clock]]} {
    set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
      puts $summary "$clock worst setup [format %.1f [get_property $path slack]] ps"
    }
  }
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/timing_${stage}_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${stage}_${mode}_electrical.txt
check_setup -verbose > $reports/timing_${stage}_${mode}_setup_check.txt

puts [exec cat $reports/timing_${stage}_$mode.txt]
