# SECOND DESIGN REPAIR
# The flow's repair at global route buffers the nets over their slew or
# capacitance limit before it starts following them incrementally, so the
# global router never routes its new nets again, and on R17 a placement
# buffer still drove 127 um of wire with 614 ps of slew on the global
# route's parasitics (633 ps at sign-off). A second repair follows here,
# with the global router tracking its changes, and the parasitics are
# estimated again. Its buffers cost setup (the stage ended at -38.4 ps
# in a trial on R17's placement, from +0.1 ps after the flow's repair), so
# setup is repaired once more behind it.
#
# SLEW MARGIN
# On R19b's placement buffer trees the routed and extracted wires came out
# slower than this stage's estimate: on the net of place16601/A the wire
# capacitance read 54.2 fF against 43.2 fF, and the load pins' slew 452 ps
# at SS against 312 ps, with the driver's own slew unchanged; across 24
# sampled pins over the limit the ratio was 1.1 to 1.5. This repair
# therefore works to the Liberty limit less TCC_ROUTE_SLEW_MARGIN percent,
# so that a net at the estimate's target still lands under the limit once
# routed. The flow's first repair at this stage keeps no margin.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl

# SLEW AIMS
# The slew of clock sinks, of the tree's inner pins and of signal loads is
# reported on this stage's parasitics at its start and end (see
# slew_split.tcl). Inside an incremental global route the estimate is not
# brought up to date for the nets that a repair has changed, so no figure
# is taken there: a trial that split signal nets there by such figures
# (R23a) split the same 800 nets in each of three rounds and ended the
# stage 223 ps short of setup. What is left over the limit after routing
# is patched by the ECO.
set sink_aim $::env(TCC_ROUTE_CLOCK_SLEW)
set tree_aim $::env(TCC_ROUTE_TREE_SLEW)
set signal_aim [expr {$::env(TCC_ROUTE_SIGNAL_LIMIT) * (100 - $::env(TCC_ROUTE_SLEW_MARGIN)) / 100.0}]
split_report "at the start of the second repair" $sink_aim $tree_aim $signal_aim

# CLOCK BALANCE
# The tree step balances its tap groups on placement estimates, which
# missed how the trunk legs are routed. On R19 the west alignment tap's
# energy-lane port registers came at 344 to 347 ps at the tree step, like
# the rest, but at 405 to 410 ps on the global route's parasitics against
# 369 ps for all port registers, and 41 to 54 ps after their mean at
# sign-off (limit 47.2 ps). The groups are balanced again here, by the
# tree step's rule, and hold is repaired after. The placer is set up first,
# since a buffer inserted before it crashes in legalization (SIGFPE).
global_route -start_incremental
detailed_placement
set taps {}
set gate_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_tap_[a-z]+_[0-9]+$} [$inst getName]]} { lappend taps $inst }
  if {[regexp {^clock_gate_tap_[a-z]+_[0-9]+$} [$inst getName]]} { lappend gate_taps $inst }
}
set groups [clock_groups $taps $gate_taps]
set targets [clock_targets $groups]
puts "Route balance: [balance_groups $groups $targets] delay buffers ahead of the taps"

set ::env(SLEW_MARGIN) $::env(TCC_ROUTE_SLEW_MARGIN)
repair_design_helper
unset ::env(SLEW_MARGIN)

repair_timing_helper -setup

# The kit's delay cells are freed as in the tree step's hold repair
set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "Route balance: hold repair stopped: $message"
}
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair.rpt
estimate_parasitics -global_routing
split_report "at the end of the stage" $sink_aim $tree_aim $signal_aim
source $::env(TCC_FLOW_DIR)/scripts/stage_report.tcl
