source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_edit.tcl
# SHIFT ALIGNMENT ON THE ROUTED DATABASE
# The tree's shift step (shift_hold.tcl) brings the mean scan_clk arrival
# of the configuration and DAQ registers to the core's, on placement
# estimates, with delay buffers on each clock multiplexer's scan input.
# The global route's balancing later delays the core's tree, and in R23b
# the DAQ registers were clocked 49 ps before the core's reference register
# at sign-off's fast corner, which missed output hold on seven DAQ outputs
# by up to 4.7 ps. This step runs ahead of the ECO's first pass, with the
# shift constraints and the routed extraction at the fast corner alone
# (the stage runs it with CORNERS = fast), and swaps the cells that carry
# only the scan input of a multiplexer to a slower threshold voltage, one
# at a time from the multiplexer back, while the domain's mean stays under
# the core's and shift hold stays at the ECO's aim or above its own worst
# figure. A swap changes no outline and no wire, so the extraction stays
# valid. The functional clocks take the other multiplexer input and do not
# see these cells.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
# The extraction goes ahead of the SDC, whose port budgets take their
# reference register from the clock arrivals at hand
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
set ::clock_tree_built 1
set shift_sdc $::env(OBJECTS_DIR)/tcc_shift_eco.sdc
shift_sdc_copy $::env(TCC_SHIFT_SDC_FILE) $shift_sdc "ECO shift alignment"
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

source $::env(TCC_FLOW_DIR)/scripts/eco_clock.tcl

proc mean_of {pins} {
  set arrivals {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && ![string match -nocase *inf* $time]} { lappend arrivals $time }
  }
  if {![llength $arrivals]} { utl::error FLW 975 "ECO shift alignment: no clocked pin" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Buffers that carry only the multiplexer's scan input: from the B1 pin
# back while each buffer drives that one load alone
proc scan_input_chain {mux} {
  set chain {}
  set iterm [$mux findITerm B1]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc slower_master {inst} {
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} { return "" }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} { return "" }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} { return "" }
  return $master
}

proc hold_wns {} { sta::time_sta_ui [sta::worst_slack_cmd min] }

proc mux_of {domain} {
  set cell [get_cells -quiet u_clocking/u_${domain}_mux/u_mux]
  if {$cell eq ""} { utl::error FLW 976 "ECO shift alignment: no multiplexer for $domain" }
  sta::sta_to_db_inst $cell
}

set target [mean_of [clocked_below [mux_of core]]]
set guard [expr {min([hold_wns], $::env(TCC_ECO_HOLD_AIM))}]
puts [format "ECO shift alignment: core mean %.1f ps, shift hold WNS %.1f ps, guard %.1f ps" $target [hold_wns] $guard]
foreach domain {cfg daq} {
  set mux [mux_of $domain]
  set sinks [clocked_below $mux]
  set chain [scan_input_chain $mux]
  set before [mean_of $sinks]
  set mean $before
  set swaps 0
  set progress 1
  while {$progress && $mean < $target} {
    set progress 0
    foreach inst $chain {
      set master [slower_master $inst]
      if {$master eq ""} continue
      set old [$inst getMaster]
      $inst swapMaster $master
      set new_mean [mean_of $sinks]
      if {$new_mean > $target || [hold_wns] < $guard} {
        $inst swapMaster $old
        continue
      }
      puts [format "ECO shift alignment: %s %s to %s, mean %.1f to %.1f ps" $domain [$inst getName] \
        [$master getName] $mean $new_mean]
      set mean $new_mean
      incr swaps
      set progress 1
      break
    }
  }
  puts [format "ECO shift alignment: %-4s %5d sinks, %d buffers on the scan input, mean %.1f to %.1f ps against the core's %.1f, %d swaps" \
    $domain [llength $sinks] [llength $chain] $before $mean $target $swaps]
}
puts [format "ECO shift alignment: shift hold WNS %.1f ps after" [hold_wns]]
report_checks -path_delay min -to [get_ports {daq_data[*] daq_valid daq_last}] -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 3
write_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
