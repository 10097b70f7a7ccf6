# Run through the flow's make target (make clock-report), so that the
# Liberty lists come from the flow's settings. The script starts one
# session for each mode and corner, because with several corners loaded
# a generated clock's latency mixes them.
proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# LIMITS
# The specification's, unless tightened through the environment
set limits [dict create \
  core_insertion [limit TCC_LIMIT_CORE_INSERTION 350.0] \
  cfg_insertion  [limit TCC_LIMIT_CFG_INSERTION 420.0] \
  skew           [limit TCC_LIMIT_SKEW 80.0] \
  gate_spread    [limit TCC_LIMIT_GATE_SPREAD 20.0] \
  gated_share    [limit TCC_LIMIT_GATED_SHARE 90.0]]
set regions {align build ring ctrl}

# SESSIONS
# A limit missed ends the report with exit 1, a session that failed or a
# figure that could not be measured with exit 2. Only a whole report that
# meets every limit prints the pass line.
if {![info exists ::env(TCC_REPORT_SESSION)]} {
  set failures 0
  set missing 0
  set broken 0
  set report {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(TCC_REPORT_SESSION) "$mode $corner"
      set ::env(CORNERS) $corner
      set status [catch {exec -ignorestderr $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] 2>@1} output]
      set lines [lsearch -all -inline -regexp [split $output "\n"] {^clock-report }]
      set label [dict get {slow SS fast FF} $corner]
      foreach line $lines {
        puts $line
        lappend report $line
        if {[regexp { FAIL$} $line]} { incr failures }
        if {[regexp { MISSING$} $line]} { incr missing }
      }
      if {$status || ![llength $lines] || [lindex $lines end] ne "clock-report $mode $label done"} {
        puts "clock-report $mode $label session failed"
        puts [join [lrange [split $output "\n"] end-15 end] "\n"]
        lappend report "clock-report $mode $label session failed"
        incr broken
      }
    }
  }
  if {$broken || $missing} {
    set verdict "clock-report: incomplete, $broken session(s) failed, $missing figure(s) missing"
    set code 2
  } elseif {$failures} {
    set verdict "clock-report: $failures item(s) over their limits"
    set code 1
  } else {
    set verdict "clock-report: [llength $report] lines, all limits met"
    set code 0
  }
  puts $verdict
  if {[info exists ::env(TCC_REPORT_OUT)] && $::env(TCC_REPORT_OUT) ne ""} {
    set file [open $::env(TCC_REPORT_OUT) w]
    puts $file "Clock report of tcc_top"
    puts $file "database $::env(TCC_REPORT_DB)"
    puts $file "parasitics [expr {[info exists ::env(TCC_REPORT_SPEF)] && $::env(TCC_REPORT_SPEF) ne "" ? $::env(TCC_REPORT_SPEF) : "estimated from placement"}]"
    puts $file "limits [join [lmap {key value} $limits {list $key $value}] {, }]"
    puts $file "times in ps, arrivals from the clock port, one corner per session\n"
    puts $file [join $report "\n"]
    puts $file $verdict
    close $file
  }
  exit $code
}

# SESSION
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCC_REPORT_DB)
lassign $::env(TCC_REPORT_SESSION) ::report_mode corner
set ::report_corner [dict get {slow SS fast FF} $corner]
set mode $::report_mode
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TCC_FLOW_DIR)/constraints/tcc_$mode.sdc
# OpenSTA passes no clock edge through an integrated clock gate whose test
# enable is held at 1, so in shift mode the test enable is left free. The
# clock paths stay the same.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
if {[info exists ::env(TCC_REPORT_SPEF)] && $::env(TCC_REPORT_SPEF) ne ""} {
  read_spef $::env(TCC_REPORT_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER)
  estimate_parasitics -placement
}

proc report_line {item value unit limit verdict} {
  puts [format "clock-report %s %s %-28s %9s %-5s limit %-10s %s" $::report_mode $::report_corner $item $value $unit $limit $verdict]
}

proc judge {item value unit relation limit} {
  if {$value eq ""} {
    report_line $item "none" $unit "$relation $limit" MISSING
    return
  }
  set ok [expr "$value $relation $limit"]
  report_line $item [format %.1f $value] $unit "$relation $limit" [expr {$ok ? "PASS" : "FAIL"}]
}

# Properties come in the session's time unit (ps)
proc time_ps {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} { return "" }
  return $value
}

proc gate_pin {region pin} {
  return [get_pins -quiet u_clocking/u_gate_$region/u_icg/$pin]
}

# Late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
  return [time_ps [get_property $pin arrival_max_rise]]
}

# REGIONAL GATES
set outputs {}
foreach region $regions {
  set clock_pin [gate_pin $region CLK]
  set output_pin [gate_pin $region GCLK]
  set enable_pin [gate_pin $region ENA]
  if {$clock_pin eq "" || $output_pin eq "" || $enable_pin eq ""} {
    report_line gate_$region none "" "" MISSING
    continue
  }
  set clock_arrival [arrival $clock_pin]
  set output_arrival [arrival $output_pin]
  report_line gate_${region}_clk [expr {$clock_arrival eq "" ? "none" : [format %.1f $clock_arrival]}] ps - [expr {$clock_arrival eq "" ? "MISSING" : "INFO"}]
  report_line gate_${region}_out [expr {$output_arrival eq "" ? "none" : [format %.1f $output_arrival]}] ps - [expr {$output_arrival eq "" ? "MISSING" : "INFO"}]
  if {$output_arrival ne ""} { lappend outputs $output_arrival }
  judge gate_${region}_enable_setup [time_ps [get_property $enable_pin slack_max]] ps >= 0
  judge gate_${region}_enable_hold [time_ps [get_property $enable_pin slack_min]] ps >= 0
}
if {[llength $outputs] == [llength $regions]} {
  judge gate_output_spread [expr {[tcl::mathfunc::max {*}$outputs] - [tcl::mathfunc::min {*}$outputs]}] ps <= [dict get $limits gate_spread]
} else {
  report_line gate_output_spread none ps "<= [dict get $limits gate_spread]" MISSING
}

# DOMAINS
# The leaves of a root are the clock pins of registers and macros below its
# multiplexer, through buffers, inverters and clock gates. The flops on the
# root buffer's own net (the divider and the gate enables) are clocked early
# on purpose and are left out.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc domain_leaves {mux_name} {
  set block [ord::get_db_block]
  set mux ""
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $mux_name} { set mux $inst }
  }
  if {$mux eq ""} { return "" }
  set root_net ""
  set leaves {}
  set gated {}
  set flops {}
  set pending [list [list [output_net $mux] 0]]
  while {$pending ne ""} {
    set pending [lassign $pending entry]
    lassign $entry net behind_gate
    if {$net eq "NULL"} continue
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set on_root [expr {$driver ne "" && [$driver getName] eq "clock_root_buffer"}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        lappend pending [list [output_net $inst] $behind_gate]
      } elseif {[string match ICG* $master_name]} {
        if {$pin_name ne "CLK"} continue
        set regional [regexp {u_clocking\\?/u_gate_\w+\\?/u_icg$} [$inst getName]]
        lappend pending [list [output_net $inst] [expr {$behind_gate || $regional}]]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin_name eq "CLK"} {
        if {$on_root} continue
        lappend leaves "[$inst getName]/$pin_name"
        lappend gated $behind_gate
        lappend flops [expr {![[$inst getMaster] isBlock]}]
      }
    }
  }
  return [list $leaves $gated $flops]
}

foreach {domain mux_name limit_key} {
  core_clk u_clocking/u_core_mux/u_mux core_insertion
  cfg_clk  u_clocking/u_cfg_mux/u_mux  cfg_insertion
  daq_clk  u_clocking/u_daq_mux/u_mux  ""
} {
  lassign [domain_leaves $mux_name] leaves gated flops
  set times {}
  set missing 0
  foreach name $leaves {
    set time [arrival [sta::find_pin $name]]
    if {$time eq ""} { incr missing; continue }
    lappend times $time
  }
  if {![llength $leaves] || $missing} {
    report_line ${domain}_leaves "[llength $leaves]" pins "$missing without arrival" MISSING
    continue
  }
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  report_line ${domain}_leaves [llength $leaves] pins - INFO
  report_line ${domain}_insertion_min [format %.1f $early] ps - INFO
  report_line ${domain}_insertion_mean [format %.1f $mean] ps - INFO

  # The limits are the functional clocks'. Shift mode figures are listed.
  if {$limit_key ne "" && $mode eq "func"} {
    judge ${domain}_insertion_max $late ps <= [dict get $limits $limit_key]
  } else {
    report_line ${domain}_insertion_max [format %.1f $late] ps - INFO
  }
  if {$mode eq "func"} {
    judge ${domain}_skew [expr {$late - $early}] ps <= [dict get $limits skew]
  } else {
    report_line ${domain}_skew [format %.1f [expr {$late - $early}]] ps - INFO
  }

  if {$domain eq "core_clk"} {
    set behind 0
    set total 0
    foreach is_gated $gated is_flop $flops {
      if {!$is_flop} continue
      incr total
      incr behind $is_gated
    }
    judge core_clk_gated_share [expr {$total ? 100.0 * $behind / $total : ""}] % >= [dict get $limits gated_share]
  }
}

puts "clock-report $::report_mode $::report_corner done"
