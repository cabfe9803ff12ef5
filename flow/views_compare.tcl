set out $::env(VIEWS_DIR)
set work $out/work

# one instance of the SS view, with the block's ports
set netlist [open $::env(VIEWS_NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations [string trim $line]
  } elseif {[llength $declarations] && [regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {![llength $declarations]} { error "views_compare: no port declarations in $::env(VIEWS_NETLIST)" }

set names [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
set wrapper [open $work/views_top.v w]
puts $wrapper "// written by flow/views_compare.tcl (make views)"
puts $wrapper "module views_top ([join $names {, }]);"
foreach declaration $declarations { puts $wrapper "  $declaration" }
puts $wrapper "  derrick_mhx u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_liberty $out/derrick_mhx_SS.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $out/derrick_mhx.lef
read_verilog $work/views_top.v
link_design views_top

# the committed budgets, with each reference register's arrival in the block as a number
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {p?_m2s_hdr_credit p?_m2s_data_credit p?_s2m_hdr p?_s2m_hdr_valid p?_s2m_data p?_s2m_data_valid aclk_en}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready}]
set_load 3 [get_ports {p?_m2s_hdr p?_m2s_hdr_valid p?_m2s_data p?_m2s_data_valid p?_s2m_hdr_credit p?_s2m_data_credit}]
set_load 10 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]

proc read_paths {file} {
  set paths {}
  set in [open $file]
  foreach line [split [string trim [read $in]] "\n"] {
    if {[llength $line] != 7} { error "views_compare: unparsed line in $file: $line" }
    dict set paths [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $paths
}
set derated [read_paths $work/block_paths.txt]
set underated [read_paths $work/block_paths_underated.txt]

# The view times the AXI ports against clk, so they get the two core cycles of an aclk period as a multicycle path.
set period 888.889
set uncertainty 27
set rows {}
dict for {port path} $underated {
  lassign $path start end slack first arrival
  set cycles [expr {[string match axi_* $port] ? 2 : 1}]
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set delay $first
    set_input_delay -clock clk -max $delay [get_ports $port]
    set_multicycle_path -setup $cycles -from [get_ports $port]
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  } else {
    set delay [expr {$cycles * $period - $uncertainty - ($arrival + $slack)}]
    set_output_delay -clock clk -max $delay [get_ports $port]
    set_multicycle_path -setup $cycles -to [get_ports $port]
    set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
  }
  set view_slack ""
  if {[llength $ends]} {
    set view_slack [get_property [lindex $ends 0] slack]
  }
  lappend rows [list $port $direction $start $end [lindex [dict get $derated $port] 2] $slack $delay $view_slack]
}

set report [open $out/liberty_compare.txt w]
puts $report "written by flow/views_compare.tcl (make views) for $::env(VIEWS_DB)"
puts $report ""
puts $report "Setup slack at SS of port paths, in ps. block: the routed block with the committed func constraints"
puts $report "(derrick_mhx_SS.spef). block, no derate: the same with the 5% and 10% derates set to 1. view: one"
puts $report "instance of derrick_mhx_SS.lib with the same clock, uncertainty, drivers and loads, and the port delay set to"
puts $report "the number that the reference register gives in the block without derates (delay column). The view"
puts $report "refers the AXI ports to clk, so they are timed there as two-cycle paths."
puts $report ""
puts $report [format "%-20s %-6s %9s %9s %9s %9s %11s %11s" port dir block "no derate" view "delay" "view-block" "view-no der"]
set missing 0
foreach row $rows {
  lassign $row port direction start end block underated delay view
  if {$view eq ""} {
    incr missing
    puts $report [format "%-20s %-6s %9.1f %9.1f %9s %9.1f %11s %11s" $port $direction $block $underated "no arc" $delay "" ""]
  } else {
    puts $report [format "%-20s %-6s %9.1f %9.1f %9.1f %9.1f %11.1f %11.1f" $port $direction $block $underated $view $delay \
      [expr {$view - $block}] [expr {$view - $underated}]]
  }
}
puts $report ""
puts $report "paths in the block:"
foreach row $rows {
  lassign $row port direction start end
  puts $report "  $port: $start -> $end"
}
close $report
puts [exec cat $out/liberty_compare.txt]
if {$missing} { error "views_compare: $missing port paths have no arc in the view" }
