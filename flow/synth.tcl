source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, flat
synth -flatten -run :fine {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# clock gates on the enabled registers without reset
# yosys leaves the test enable of every gate it builds open; each one is tied to scan_en, so that shift clocks
# every register
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4

yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  set name [lindex [split $gate /] end]
  if {[string match {u_aclk_gate.*} $name]} continue
  connect -port $name SE scan_en
}
yosys cd

chformal -remove
delete t:\$print
renames -wire
opt -purge

# registers
dfflibmap {*}$lib_args {*}$lib_dont_use_args
attrmap -remove init
opt
setundef -zero

# logic
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx*
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
