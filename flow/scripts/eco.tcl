source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Each corner reads the extraction by itself, since with one read the fast
# corner's hold came out a few picoseconds off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc slack_line {label} {
  puts [format "ECO: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
slack_line "routed"

# PLACEMENT STATE
# Every instance's cell and place are kept, so that the nets of the new,
# resized and moved ones can be found after the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# GLOBAL ROUTE
# The global router keeps no state in the database, so it routes the
# whole design once here, with the route stage's layer settings, to follow
# the nets that the repair changes.
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_iterations 30

# REPAIR
# The global router follows every net that the repair and the legalizer
# change from here on. Started after the repair, it gave the repair's new
# nets no guides, and the router left them open (R16).
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(TCC_ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# With both corners in one session, cfg_clk_out's latency mixes them and
# the AXI ports show hold misses that a session of one corner does not
# have (R15: 62 ps on s_axi_rdata here, none at sign-off). They are kept
# out of hold repair, as in the tree's step.
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports
set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(TCC_ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "ECO: hold repair stopped: $message"
}
set_dont_use $delay_cells
unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports
detailed_placement
check_placement -verbose

# CHANGED NETS
# The router does not take a routed database as its start: with only the
# changed nets' wires taken up, it laid new wires over the old ones (1.2
# million violations at 30% of the first pass, on R15). Every signal wire
# is taken up, and the router lays the whole design again on the guides.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr touched
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net of two pins or more needs its guides before the wires go
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    if {$unguided < 10} { puts "ECO: no guides for [$net getName]" }
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 971 "ECO: $unguided nets have no global route"
}
set taken 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "ECO: $touched instances new, resized or moved, $taken nets to route again"

# ROUTE
# The route stage's own settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  utl::error FLW 970 "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
slack_line "after the ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
