source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TCC_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER)
set ::clock_tree_built 1
read_sdc $::env(TCC_REPORT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "Mode report: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [file rootname [file tail $::env(TCC_REPORT_SDC)]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
