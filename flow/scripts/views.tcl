source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(TCC_VIEWS_CORNER)
set views $::env(TCC_VIEWS_DIR)
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so both corners share them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/tcc_top_$corner.spef
file delete tcc_top.totCap
read_spef $views/tcc_top_$corner.spef

# TIMING VIEW
# The model counts latency from the clock port, not from an outside source.
# The ports' driving cell would be counted into every arc of the model, so
# the inputs are driven ideally here and the integrating level adds its own.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name tcc_top_$corner $views/tcc_top_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tcc_top.lef
}
