source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_patch_1.odb 5_route.sdc
read_spef $::env(RESULTS_DIR)/5_6_patch_2_before.spef
set_propagated_clock [all_clocks]
set latest ""
set worst -1e9
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} continue
  if {$arrival > $worst} { set worst $arrival; set latest [get_full_name $pin] }
}
puts "LATEST $latest $worst"
report_checks -path_delay max -through [get_pins $latest] -format full_clock_expanded -digits 1
