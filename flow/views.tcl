set out $::env(VIEWS_DIR)
set work $out/work
set corner $::env(VIEWS_CORNER)
set spef $out/derrick_mhx_$corner.spef

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)

# parasitics of this corner
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from the same model.
if {[info exists ::env(VIEWS_EXTRACT)] && $::env(VIEWS_EXTRACT)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# timing view
# The constraints carry no driving cell, since write_timing_model would count the clk driver into every arc. They
# also leave out aclk: a clock created on the gate's output is no pin of the view, so its ports would get no arc.
read_sdc $work/derrick_mhx_func_model.sdc
write_timing_model -library_name derrick_mhx_$corner -cell_name derrick_mhx $out/derrick_mhx_$corner.lib

# abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/derrick_mhx.lef
}
