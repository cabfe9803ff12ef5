source /opt/signoff/sdc.tcl

set link_inputs [get_ports {p?_m2s_hdr_credit p?_m2s_data_credit p?_s2m_hdr p?_s2m_hdr_valid p?_s2m_data p?_s2m_data_valid}]
set link_outputs [get_ports {p?_m2s_hdr p?_m2s_hdr_valid p?_m2s_data p?_m2s_data_valid p?_s2m_hdr_credit p?_s2m_data_credit}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_arprot axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# aclk follows clk edge for edge while scan_en holds every clock gate open, and capture cycles are timed on the
# same edges, which is the tighter case
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 [get_pins u_aclk_gate.u_icg/GCLK]
set_clock_uncertainty -setup 27 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the register file has only a typical view, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# fanout: neither Liberty nor these constraints limited it before run release4, and in run release3 placement's
# repair left two buffer nets of 124 and 102 loads whose routed wires (over 12 kOhm summed) gave 0.50 ns of slew
# at FF, where repair at global route had judged them on estimated wires. With a limit, every repair stage splits
# such nets before routing.
set_max_fanout 32 [current_design]

# drivers and loads, as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $link_inputs
set_load 3 $link_outputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $axi_inputs
set_load 10 $axi_outputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n aclk_en}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports axi_aresetn]

# the tester reaches scan through the controller's BUFx4-class drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in}]
set_load 5 [get_ports scan_out]

# scan chains and their enable
# scan_en is no constant here: it switches between shift and capture at the tester clock within its own budget,
# so its paths to every SE pin and clock gate are timed for setup and hold like those of scan_in
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# the functional ports keep their budgets, so that no path is left without one
set_input_delay {*}$outside -max 356 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 356 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay -clock clk -max 444 [get_ports aclk_en]
set_input_delay -clock clk -min 0 [get_ports aclk_en]

set axi_side [at_mean_arrival aclk]
set_input_delay {*}$axi_side -max 980 $axi_inputs
set_input_delay {*}$axi_side -min 0 $axi_inputs
set_output_delay {*}$axi_side -max 980 $axi_outputs
set_output_delay {*}$axi_side -min 0 $axi_outputs

# resets
# rst_n and axi_aresetn change at any time and each enters its own two-flop synchronizer, so only the wire to the
# first stage is bounded (one core cycle, from a zero arrival on the synchronizer's clock) and hold is not checked
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports axi_aresetn]
set_max_delay 888 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
