source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/5_6_patch_1_before.spef
set_propagated_clock [all_clocks]
report_checks -path_delay max -from [get_pins {u_map/entry[126]$_DFFE_PP_/CLK}] -format full_clock_expanded -digits 1
