proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Clock pins below a net, through buffers and, if asked, through the small
# clock gates
proc tree_sinks {net {through_gates 1}} {
  set sinks {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_buffer $inst] || ($through_gates && [string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# BALANCE
# Every group of registers is brought to one target arrival at the slow
# corner, the latest group of its domain. A group holds the registers of a
# register tap, those behind the gates of a gate tap, or those behind one
# small gate. Delay buffers go ahead of the group's entry pin, never below a
# gate, so a gate keeps its clock ahead of its registers by only its own
# delay.
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || [string match -nocase *inf* $arrival]} { return "" }
  return $arrival
}

# Register clock pins below a net through buffers, and through clock gates
# if asked. Macros are left out.
proc leaves_below {net {through_gates 0}} {
  set leaves {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $inst] || ($through_gates && [string match ICG* [$master getName]]
                                && [[$iterm getMTerm] getName] eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

proc mean_arrival {leaves} {
  set times {}
  foreach iterm $leaves {
    set arrival [pin_arrival $iterm]
    if {$arrival ne ""} { lappend times $arrival }
  }
  if {$times eq ""} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay buffers between a net and some of its loads, one at a time, until
# the mean arrival of the leaves comes within half a buffer's delay of the
# target
proc delay_group {net pins leaves target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set step $::env(TCC_CLOCK_BALANCE_STEP)
  set mean [mean_arrival $leaves]
  while {$inserted < 40} {
    if {$mean eq "" || $target - $mean < $step / 2.0} break
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TCC_CLOCK_DELAY_BUFFER) \
      -net [sta::find_net [$net getName]] -load_pins [lmap iterm $pins {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_delay -net_name clock_delay_net]]
    set net [output_net $buffer]
    incr inserted
    set previous $mean
    set mean [mean_arrival $leaves]
    set step [expr {$mean - $previous}]
  }
  return $inserted
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
  }
  utl::error FLW 942 "Clock balance: no instance $name"
}

# {domain, name, entry net, entry pins, leaves} of every tap
proc tap_group {domain tap through_gates} {
  set entry [$tap findITerm A]
  return [list $domain [$tap getName] [$entry getNet] [list $entry] [leaves_below [output_net $tap] $through_gates]]
}

# Tap names carry the region, and the configuration and DAQ roots are
# regions of their own
proc tap_domain {name} {
  set region [lindex [split [regsub {^clock_(gate_)?tap_} $name {}] _] 0]
  return [expr {$region eq "cfg" ? "cfg_clk" : $region eq "daq" ? "daq_clk" : "core_clk"}]
}

# {domain, name, entry net, entry pins, leaves} of every register tap, gate
# tap and root without taps
proc clock_groups {taps gate_taps} {
  set groups {}
  foreach tap $taps {
    lappend groups [tap_group [tap_domain [$tap getName]] $tap 0]
  }
  foreach tap $gate_taps {
    lappend groups [tap_group [tap_domain [$tap getName]] $tap 1]
  }
  # A root without taps is one group below its multiplexer
  foreach {domain mux} {cfg_clk u_clocking/u_cfg_mux/u_mux daq_clk u_clocking/u_daq_mux/u_mux} {
    set net [output_net [find_inst $mux]]
    set pins [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match clock_*tap_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {$pins eq ""} continue
    lappend groups [list $domain $mux $net $pins [concat {*}[lmap iterm $pins {leaves_below [output_net [$iterm getInst]]}]]]
  }
  return $groups
}

# TARGETS
# Each domain's target is its latest register tap. A gate tap whose
# registers come later stays as it is, because the tree below it is shallow
# and its excess small. The configuration domain is timed against the core
# in both directions, so it takes the core target if that is later.
proc clock_targets {groups} {
  set targets {}
  foreach group $groups {
    lassign $group domain name net pins leaves
    if {[string match clock_gate_tap_* $name]} continue
    set mean [mean_arrival $leaves]
    if {$mean eq ""} continue
    if {![dict exists $targets $domain] || $mean > [dict get $targets $domain]} { dict set targets $domain $mean }
  }
  if {[dict get $targets cfg_clk] < [dict get $targets core_clk]} { dict set targets cfg_clk [dict get $targets core_clk] }
  return $targets
}

# Delay buffers ahead of every group that comes early, with a line a group
proc balance_groups {groups targets} {
  set inserted 0
  foreach group $groups {
    lassign $group domain name net pins leaves
    set before [mean_arrival $leaves]
    if {$before eq ""} continue
    set count [delay_group $net $pins $leaves [dict get $targets $domain]]
    incr inserted $count
    puts [format "Clock balance: %-8s %-30s %5d registers %6.1f to %6.1f, %2d delay buffers" $domain $name [llength $leaves] $before [mean_arrival $leaves] $count]
  }
  return $inserted
}
