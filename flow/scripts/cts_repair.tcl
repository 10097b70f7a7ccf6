set block [ord::get_db_block]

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

# Register clock pins below a net, through buffers and, if asked, through
# the small clock gates.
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

# SRAM CLOCK PINS
# Each macro clock pin set aside before the tree joins the leaf net nearest
# to it among the nets that clock registers below its former net.
foreach entry $::tcc_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach sink [tree_sinks [$block findNet $net_name] 0] {
    # The nets that feed the small clock gates run ahead of the registers
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} continue
    set net [$sink getNet]
    set driver [driver_of_net $net]
    if {$driver eq "" || ![is_buffer $driver]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No leaf clock net for $inst_name/$pin_name"
  }
  $iterm connect $best
}
puts "Clock repair: [llength $::tcc_sram_clocks] macro clock pins joined to leaf nets"

# FORWARDED CLOCK
# The AXI ports count from cfg_clk_out, so the port leaves the tree at the
# leaf net nearest to it and sees the clock when the registers do. Hung on
# the tree's root it saw the clock some 290 ps early, which broke hold on
# every AXI input.
set port [$block findBTerm cfg_clk_out]
set port_net [$port getNet]
set port_driver [driver_of_net $port_net]
if {$port_driver ne "" && [is_buffer $port_driver]} {
  set moved [$port_driver findITerm A]
  lassign [$port_driver getLocation] port_x port_y
} else {
  set moved $port
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [$box xMin]
  set port_y [$box yMin]
}
set cfg_root ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_clocking/u_cfg_mux/u_mux"} { set cfg_root [output_net $inst] }
}
set best ""
set best_distance ""
foreach sink [tree_sinks $cfg_root 0] {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]]} continue
  set driver [driver_of_net [$sink getNet]]
  if {$driver eq "" || ![is_buffer $driver]} continue
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best [$sink getNet]
    set best_distance $distance
  }
}
if {$best eq ""} {
  utl::error FLW 941 "No leaf net of the configuration tree for cfg_clk_out"
}
$moved disconnect
$moved connect $best
puts "Clock repair: cfg_clk_out taken from [$best getName]"

set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The tree builder balances each tree on its own, and it puts the small
# clock gates of a tree on a separate tree from its registers. Each group of
# leaves (the registers of one tree, or those behind one clock gate) gets
# delay buffers ahead of its entry pin until the middle of its arrival range
# lies within one buffer delay of the latest group of its domain at the slow
# corner.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Leaves below a net through buffers, and the clock gates met on the way
proc group_leaves {net} {
  set leaves {}
  set gates {}
  set pending [list $net]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $inst }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $gates]
}

# {entry_iterm leaves} for every group below a root net
proc root_groups {net} {
  set block [ord::get_db_block]
  set groups {}
  set regs_net [$block findNet [$net getName]_regs]
  set driver [driver_of $net]
  if {$regs_net ne "NULL"} {
    lassign [group_leaves $regs_net] leaves
    lappend groups [list [[driver_of $regs_net] findITerm A] $leaves]
  } elseif {$driver ne "" && [is_buffer $driver]} {
    lassign [group_leaves $net] leaves
    lappend groups [list [$driver findITerm A] $leaves]
  }
  lassign [group_leaves $net] ignored gates
  while {$gates ne ""} {
    set gates [lassign $gates gate]
    lassign [group_leaves [output_net $gate]] leaves inner
    lappend groups [list [$gate findITerm CLK] [concat $leaves [lmap inner_gate $inner {group_leaves_all $inner_gate}]]]
  }
  return $groups
}

proc group_leaves_all {gate} {
  lassign [group_leaves [output_net $gate]] leaves inner
  foreach inner_gate $inner { set leaves [concat $leaves [group_leaves_all $inner_gate]] }
  return $leaves
}

proc group_range {leaves} {
  set times {}
  foreach iterm $leaves {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ![string match -nocase *inf* $arrival]} { lappend times $arrival }
  }
  if {$times eq ""} { return "" }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc balance_domain {name roots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach root $roots {
    set net [$block findNet $root]
    if {$net eq "NULL"} continue
    set groups [concat $groups [root_groups $net]]
  }
  set middles {}
  set early ""
  set late ""
  foreach group $groups {
    lassign [group_range [lindex $group 1]] low high
    if {$low eq ""} { lappend middles ""; continue }
    lappend middles [expr {($low + $high) / 2}]
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
  }
  if {$late eq ""} return
  puts [format "Clock balance: %-8s %3d groups, arrival %7.1f to %7.1f before" $name [llength $groups] $early $late]
  set target [tcl::mathfunc::max {*}[lsearch -all -inline -not $middles ""]]
  set inserted 0
  foreach group $groups middle $middles {
    if {$middle eq ""} continue
    lassign $group entry leaves
    set entry_inst [$entry getInst]
    set entry_pin [[$entry getMTerm] getName]
    for {set step 0} {$step < 30} {incr step} {
      lassign [group_range $leaves] low high
      if {$target - ($low + $high) / 2 < $::env(TCC_CLOCK_BALANCE_STEP)} break
      lassign [$entry_inst getLocation] x y
      insert_buffer -buffer_cell $::env(TCC_CLOCK_DELAY_BUFFER) -net [sta::find_net [[$entry getNet] getName]] \
        -load_pins [list [sta::find_pin "[$entry_inst getName]/$entry_pin"]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_delay -net_name clock_delay_net
      incr inserted
    }
  }
  set early ""
  set late ""
  foreach group $groups {
    lassign [group_range [lindex $group 1]] low high
    if {$low eq ""} continue
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
  }
  puts [format "Clock balance: %-8s %3d delay buffers, arrival %7.1f to %7.1f after" $name $inserted $early $late]
}

balance_domain core_clk $::tcc_tap_nets
foreach {name mux} {cfg_clk u_cfg_mux daq_clk u_daq_mux} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_clocking/$mux/u_mux"} {
      balance_domain $name [list [[output_net $inst] getName]]
    }
  }
}

# TIMING REPAIR
# Setup repair is skipped while the logic misses by more than it can mend.
# At 310 ps it ran nine minutes and gained 1 ps.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack > -$::env(TCC_SETUP_REPAIR_REACH)} {
  repair_timing_helper -setup
} else {
  puts [format "Clock repair: setup repair skipped at %.1f ps" $setup_slack]
}

# With both corners in one session, cfg_clk_out's latency mixes them, which
# shows hold misses of some 240 ps on the AXI ports that a session of one
# corner does not have. They are kept out of hold repair, and sign-off
# judges them a corner at a time.
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports
# Hold repair stops with an error at its buffer limit (RSZ-0060). The
# buffers that it placed stay, and the flow goes on.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "Clock repair: hold repair stopped: $message"
}
unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports
detailed_placement
check_placement -verbose
