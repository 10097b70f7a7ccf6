source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER)
set block [ord::get_db_block]

# SHIFT CONSTRAINTS
# The tree's own step repairs hold in func only. In shift the three roots
# carry scan_clk, and their paths are repaired here with the shift
# constraints alone loaded.
set ::clock_tree_built 1
read_sdc $::env(TCC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so every register behind a gate would go untimed here while sign-off
# times them (R15: 6 hold misses here, 768 at sign-off). scan_en is held
# at the scan flops' SE pins instead, and the gates' SE pins stay free.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
estimate_parasitics -placement

proc report_line {label} {
  puts [format "Shift hold: %s, hold WNS %.1f ps, TNS %.1f ps, setup WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
report_line "before alignment"

# ROOT ALIGNMENT
# In shift, scan_clk enters the configuration and DAQ roots at their
# multiplexers' scan inputs, past the divider and ahead of the DAQ clock's
# short tree, so those registers saw it up to 200 ps before the core's
# (R15). Delay buffers on each multiplexer's scan input bring the mean
# arrival of its registers to the core's. The functional clocks take the
# other multiplexer input and do not see them.
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Register and macro clock pins below a net, through buffers and gates
proc root_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || ([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match -nocase *inf* $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { utl::error FLW 960 "Shift alignment: no clocked sink" }
  return [expr {$sum / $count}]
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
  }
  utl::error FLW 961 "Shift alignment: no instance $name"
}

set roots {}
foreach domain {core cfg daq} {
  set mux [find_inst u_clocking/u_${domain}_mux/u_mux]
  dict set roots $domain [list $mux [root_sinks [output_net $mux]]]
}
set target [mean_arrival [lindex [dict get $roots core] 1]]
set dbu [$block getDbUnitsPerMicron]
foreach domain {cfg daq} {
  lassign [dict get $roots $domain] mux sinks
  set before [mean_arrival $sinks]
  set mean $before
  set step $::env(TCC_CLOCK_BALANCE_STEP)
  set count 0
  lassign [$mux getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  while {$target - $mean > $step / 2.0 && $count < 24} {
    set scan_input [$mux findITerm B1]
    insert_buffer -buffer_cell $::env(TCC_CLOCK_DELAY_BUFFER) -net [sta::find_net [[$scan_input getNet] getName]] \
      -load_pins [list [sta::find_pin "[$mux getName]/B1"]] -location $location \
      -buffer_name shift_delay_$domain -net_name shift_delay_${domain}_net
    incr count
    set previous $mean
    set mean [mean_arrival $sinks]
    set step [expr {max(1.0, $mean - $previous)}]
  }
  puts [format "Shift alignment: %-4s %5d sinks, mean %6.1f to %6.1f ps against the core's %6.1f, %d delay buffers" \
    $domain [llength $sinks] $before $mean $target $count]
}
report_line "after alignment"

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
report_line "after repair"
write_db $::env(RESULTS_DIR)/4_cts.odb
