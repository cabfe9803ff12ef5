set out $::env(VIEWS_DIR)
set work $out/work
file mkdir $work

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)

# parasitics at SS
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/derrick_mhx_SS.spef
read_spef $out/derrick_mhx_SS.spef

# committed constraints, as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
source constraints/derrick_mhx_func.sdc
write_sdc -no_timestamp $work/func_committed.sdc

# The port budgets count from the register nearest the mean clock arrival. The stand-alone files name the register
# that the committed constraints pick at SS, where the budgets bind for setup.
set reference {}
set means {}
foreach clock {clk aclk} {
  lassign [at_mean_arrival $clock] -> name -> pin
  dict set reference $clock [get_full_name $pin]
  dict set means $clock [mean_clock_arrival $clock]
}
set facts [open $work/reference_SS.txt w]
dict for {clock name} $reference {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
  set mean [dict get $means $clock]
  puts $facts [list $clock $name [format %.1f $mean] [format %.1f $arrival] [format %.1f [expr {$arrival - $mean}]]]
}
close $facts

proc stand_alone {source target reference means model} {
  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $target w]
  puts $out "# written by flow/views_sdc.tcl (make views) from [file tail $source], for $::env(VIEWS_DB)"
  if {$model} {
    puts $out "# for write_timing_model: without set_driving_cell, and without aclk, which the view can't name"
  }
  set clocks {}
  set skip 0
  set keep 0
  foreach line $lines {
    if {$skip} {
      if {[regexp {^\}\s*else\s*\{} $line]} {
        set skip 0
        set keep 1
      } elseif {[regexp {^\}} $line]} {
        set skip 0
      }
      continue
    }
    if {$keep} {
      if {[regexp {^\}} $line]} {
        set keep 0
        continue
      }
      set line [string trimleft $line]
    }
    if {[regexp {^source } $line]} continue
    if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
      puts $out "set_propagated_clock \[all_clocks\]"
      set skip 1
      continue
    }
    if {[regexp {^if \{\[info exists ::env\(FLOW_SCAN_FREE\)\]} $line]} {
      set skip 1
      continue
    }
    # the flow's reading of scan_en: the views keep the sign-off form, with its case analysis
    if {[regexp {^set scan_free } $line]} continue
    if {[regexp {^if \{!\$scan_free\} \{} $line]} {
      set keep 1
      continue
    }
    if {[regexp {^if \{\$scan_free\} \{} $line]} {
      set skip 1
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} {
      dict set clocks $variable $clock
      set pin [dict get $reference $clock]
      puts $out "# $clock budgets count from $pin,"
      puts $out "# the register nearest the mean arrival of $clock at SS ([format %.1f [dict get $means $clock]] ps)"
      continue
    }
    dict for {variable clock} $clocks {
      set words "-clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]"
      set line [string map [list "{*}\$$variable" $words] $line]
    }
    if {$model && ([regexp {^set_driving_cell } $line] || [regexp {^[^#]*\maclk\M} $line])} continue
    if {[regexp {\{\*\}|\[at_mean_arrival|\[mean_clock_arrival|::env|\[expr} $line]} {
      error "views_sdc: no stand-alone form for: $line"
    }
    puts $out $line
  }
  close $out
}

foreach mode {func shift} {
  stand_alone constraints/derrick_mhx_$mode.sdc $out/derrick_mhx_$mode.sdc $reference $means 0
  stand_alone constraints/derrick_mhx_$mode.sdc $work/derrick_mhx_${mode}_model.sdc $reference $means 1
}

# port paths for the Liberty comparison
set ports {p0_s2m_hdr[0] p0_m2s_hdr_credit p0_m2s_hdr[0] p0_s2m_hdr_credit aclk_en axi_wdata[0] axi_rdata[0]}
proc port_paths {ports file} {
  set out [open $file w]
  foreach port $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay max -sort_by_slack -group_path_count 1]
    }
    if {![llength $ends]} { error "views_sdc: no path at $port" }
    set end [lindex $ends 0]
    set points [get_property $end points]
    puts $out [list $port \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_property $end slack] \
      [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
      [get_property [lindex $points end] required]]
  }
  close $out
}
port_paths $ports $work/block_paths.txt
file delete $work/block_paths.rpt
foreach port $ports {
  if {[get_property [get_ports $port] direction] eq "input"} {
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 2 >> $work/block_paths.rpt
  } else {
    report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 2 >> $work/block_paths.rpt
  }
}

# the same paths without the derates, which the timing model leaves out
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
port_paths $ports $work/block_paths_underated.txt
