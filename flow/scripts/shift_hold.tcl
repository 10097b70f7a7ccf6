source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER)

# SHIFT CONSTRAINTS
# The tree's own step repairs hold in func only. In shift the three roots
# carry scan_clk with their functional insertion delays, so paths between
# them miss hold by up to 130 ps (R15). They are repaired here, with the
# shift constraints alone loaded.
set ::clock_tree_built 1
read_sdc $::env(TCC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Shift hold: before repair, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# REPAIR
# The kit's delay cells are freed as in the tree's hold repair.
set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose} message]} {
  puts "Shift hold: repair stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "Shift hold: after repair, hold WNS %.1f ps, TNS %.1f ps, setup WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
write_db $::env(RESULTS_DIR)/4_cts.odb
