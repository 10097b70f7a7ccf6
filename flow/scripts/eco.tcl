source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# PASSES
# The stage runs this script twice. The first pass reads the router's
# database and its extraction, swaps threshold voltages, and patches what
# swaps cannot mend (hold, slew and clock-pin slew misses) with new cells
# and a new detailed route. The second pass reads the first's database and
# a new extraction of it, and swaps threshold voltages only.
set pass $::env(TCC_ECO_PASS)
# The first pass reads the router's database after the shift alignment
# (eco_shift.tcl), which swaps threshold voltages only.
set input_db [expr {$pass == 1 ? "5_4_eco_shift.odb" : "5_4_eco_patched.odb"}]
set output_db [expr {$pass == 1 ? "5_4_eco_patched.odb" : "5_route.odb"}]
set spef [expr {$pass == 1 ? "5_4_eco_before.spef" : "5_5_eco_after.spef"}]
read_db $::env(RESULTS_DIR)/$input_db
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_clock.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_edit.tcl
set block [ord::get_db_block]

# THRESHOLD-VOLTAGE ECO
# The last setup misses of the routed database are repaired by swapping
# cells on the failing paths to a faster threshold voltage. The kit's
# three flavours of a cell have the same outline and the same pin shapes,
# and differ only in their implant layers, so no cell moves and no wire
# changes: the routing, its checks and its extraction stay as they are.
#
# Hold and slew are repaired ahead of routing, with margins set for the
# routed figures; the misses left after routing are patched below.

# EXTRACTED PARASITICS
# The extraction is written by a session of its own (eco_extract.tcl):
# extract_parasitics drops the router's patch shapes from the wires, and
# R19's ECO, which extracted in this session and then wrote the database,
# lost them all and failed routing, DRC and LVS at sign-off. It is read
# before the SDC, whose port budgets take their reference register from
# the clock arrivals at hand.
proc read_parasitics {} {
  read_extraction $::env(RESULTS_DIR)/$::spef
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]
timing_line ECO $pass "routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The AXI ports are left out of the hold guard as in the other steps:
# with both corners in one session, cfg_clk_out's latency mixes them and
# shows hold misses that a session of one corner does not have.
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports
setup_swaps ECO $pass read_parasitics

# SLEW
# A driver whose net still brings an input pin near the slew limit at the
# slow corner takes the fastest flavour too, under the same hold guard.
proc slow_inputs {threshold} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $threshold} { lappend found $pin }
  }
  return $found
}
set pins [slow_inputs $::env(TCC_ECO_SLEW)]
set swaps {}
set held 0
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set sta_inst [$driver instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {[dict exists $swaps [$inst getName]]} continue
    set master [faster_master $inst]
    if {$master eq ""} continue
    if {![hold_guarded $sta_inst]} { incr held; continue }
    dict set swaps [$inst getName] $master
  }
}
dict for {name master} $swaps {
  [$block findInst $name] swapMaster $master
}
read_parasitics
puts [format "ECO: %d input pins over %s ps of slew, %d drivers swapped, %d kept for hold, %d pins over it after" \
  [llength $pins] $::env(TCC_ECO_SLEW) [dict size $swaps] $held [llength [slow_inputs $::env(TCC_ECO_SLEW)]]]

# NETS FROM INPUT PORTS
# The slew split (slew_split.tcl) leaves out nets with a port. A net that
# an input port drives with no buffer between (scan_mode, held by case
# analysis in each mode and so left alone by the port buffering) reached
# the DAQ clock multiplexer's select 190 um away at 362 ps in R23b, over
# the limit of 320 ps. Such nets are listed here: {net bterm over}.
proc port_slew_nets {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT" || [split_is_clock $net]} continue
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set over {}; break }
      if {[$iterm isInputSignal] && [split_slew $iterm] > $aim} { lappend over $iterm }
    }
    if {[llength $over]} { lappend found [list $net [lindex $bterms 0] $over] }
  }
  return $found
}

# PORT SKEW
# Sign-off wants the registers at the ports clocked near their mean. In
# R23b one, u_map/entry[117] (the tail of a scan chain), came 56.8 ps after
# the mean at SS (limit 47.2): its clock gate's balancing delay buffer
# (clock_delay20393, a BUFx2 placed by the tree step on placement
# estimates) stands 100 um from the region's gate tap, and the tap's net
# reached it and four other far loads at 155 to 162 ps of slew, against the
# tree aim of 120 ps; the BUFx2 took 34 ps on that slew. Here each port
# register later than the mean by more than the aim is traced up its tree,
# through buffers and gates, to the first tree pin over the tree aim; that
# net's loads over the aim get a repeater of the driver's cell at their
# centre, and if the pin is a balancing delay buffer (clock_delay*) with a
# single load, that buffer is taken out, since its branch is already later
# than the mean. A repeater half way to the loads with the delay buffer
# kept (trial R24t) brought the slew under the aim and the register 6 ps
# later. The registers below the loads must keep hold at the guard on the
# paths they launch, since they are clocked earlier after.
# Port registers: the endpoints of the data inputs and the startpoints of
# the outputs, ports named in TCC_ECO_PORT_SKIP left out (clocks, resets,
# and the mode and enable inputs held by case analysis).
proc port_register_clocks {} {
  set skip [get_ports $::env(TCC_ECO_PORT_SKIP)]
  set skipped {}
  foreach port $skip { dict set skipped [get_full_name $port] 1 }
  set inputs [lmap port [all_inputs] { expr {[dict exists $skipped [get_full_name $port]] ? [continue] : $port }}]
  set outputs [lmap port [all_outputs] { expr {[dict exists $skipped [get_full_name $port]] ? [continue] : $port }}]
  set clocks {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock ne ""} { dict set clocks [get_full_name $clock] $clock }
  }
  return [dict values $clocks]
}

proc sta_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0
}

# {net driver_iterm over register bypass} for each late port register's
# first tree net over the aim; bypass names the delay buffer to take out,
# or is empty
proc port_skew_nets {} {
  set block [ord::get_db_block]
  set clocks [port_register_clocks]
  set arrivals {}
  foreach pin $clocks {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && ![string match -nocase *inf* $time]} { lappend arrivals [list $pin $time] }
  }
  if {![llength $arrivals]} { utl::error FLW 977 "ECO: no port register with a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set found {}
  set taken {}
  set late 0
  foreach entry $arrivals {
    lassign $entry clock time
    if {$time - $mean <= $::env(TCC_ECO_PORT_SKEW_AIM)} continue
    incr late
    set register [get_full_name [$clock instance]]
    puts [format "ECO: port register %s clocked %.1f ps after the mean of %d (%.1f ps)" $register [expr {$time - $mean}] \
      [llength $arrivals] $mean]
    # Up the tree to the first tree pin over the aim
    set pin $clock
    set load ""
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [sta_driver $pin]
      if {$driver eq "" || [$driver is_top_level_port]} break
      set cell [$driver instance]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set pin [get_pins [get_full_name $cell]/A]
      } elseif {[string match ICG* $master]} {
        set pin [get_pins [get_full_name $cell]/CLK]
      } else break
      if {[get_property $pin slew_max] > $::env(TCC_ROUTE_TREE_SLEW)} { set load $pin; break }
    }
    if {$load eq ""} { puts "ECO: port register $register, no tree pin over $::env(TCC_ROUTE_TREE_SLEW) ps above it"; continue }
    set net [$block findNet [get_full_name [get_nets -of_objects $load]]]
    if {[dict exists $taken [$net getName]]} continue
    dict set taken [$net getName] 1
    set driver_iterm ""
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver_iterm $iterm; continue }
      if {[$iterm isInputSignal] && ![split_is_sink $iterm] && [split_slew $iterm] > $::env(TCC_ROUTE_TREE_SLEW)} { lappend over $iterm }
    }
    if {$driver_iterm eq "" || [llength [$net getBTerms]]} continue
    # Hold guard on the registers below the loads
    set worst 1e9
    foreach iterm $over {
      foreach sink [clocked_below [$iterm getInst]] {
        set slack [get_property $sink slack_min]
        if {$slack ne "" && ![string match -nocase *inf* $slack]} { set worst [expr {min($worst, $slack)}] }
      }
    }
    if {$worst < $::env(TCC_ECO_PORT_SKEW_GUARD)} {
      puts [format "ECO: port register %s, %s kept: hold %.1f ps below its loads" $register [$net getName] $worst]
      continue
    }
    set bypass ""
    set load_inst [$block findInst [get_full_name [$load instance]]]
    if {[regexp {^clock_delay} [$load_inst getName]] && [regexp {^BUF} [[$load_inst getMaster] getName]]} {
      set out [[$load_inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 2 && ![llength [$out getBTerms]]} { set bypass [$load_inst getName] }
    }
    puts [format "ECO: port register %s, %d loads of %s over %s ps, hold %.1f ps below them, delay buffer %s out" $register \
      [llength $over] [$net getName] $::env(TCC_ROUTE_TREE_SLEW) $worst [expr {$bypass eq "" ? "none" : $bypass}]]
    lappend found [list $net $driver_iterm $over $register $bypass]
  }
  puts [format "ECO: %d port registers, mean clock arrival %.1f ps, %d later than the mean by over %s ps" \
    [llength $arrivals] $mean $late $::env(TCC_ECO_PORT_SKEW_AIM)]
  return $found
}

# PATCH (first pass only)
# The delay buffers that the tree balance names (eco_clock.tcl) are taken
# out, and the early leaves get delay buffers. What a swap cannot mend is patched with new cells: a delay cell ahead of
# each endpoint under the hold aim, a buffer ahead of the loads of a signal
# net over the slew limit (slew_split.tcl's rule), and a copy of the
# driver of a clock net whose sinks are over the clock-pin aim, taking
# those sinks. The fillers go first, the old cells stay locked while the
# new ones are legalized, and the design is then routed again on the
# global route's guides, with every wire taken up: on R22's database an
# ECO that kept the other nets' wires stopped in the detailed router with
# DRT-1231 (a pin without an access point) on a net it had not touched.
# The hold aim applies at the fast corner as loaded here; the axi ports
# stay out of it as above.
set patched 0
if {$pass == 1} {
  set dbu [$block getDbUnitsPerMicron]
  # Clock nets: sinks over the clock-pin aim, and inner nets of the tree
  # whose buffer inputs are over the tree aim (TCC_ROUTE_TREE_SLEW). In
  # R33's routed tree the inner net clknet_2_2_0_clock_tap_align_1_net
  # (19 leaf buffers over 75 um) read 269 ps of slew at its far loads and
  # put 88 ps of wire ahead of them, and its sinks came latest at 479.8 ps;
  # the global route's stage had ended with 64 tree pins over 120 ps.
  set clock_nets [lmap entry [split_candidates $::env(TCC_ECO_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW) 1e9] {
    lassign $entry net driver over loads clock
    expr {$clock ? $entry : [continue]}
  }]
  set tree_splits 0
  foreach entry $clock_nets {
    lassign $entry net driver over loads clock
    foreach iterm $over {
      if {![split_is_sink $iterm]} { incr tree_splits; break }
    }
  }
  set tree_groups [tree_groups]
  tree_group_lines ECO $tree_groups
  # The balance reads the sinks' arrivals as routed. Behind an inner net
  # over the tree aim they are late by its wire, which the copy takes away,
  # so a balance on them would take delay buffers out ahead of the taps that
  # hold such a net and put delay buffers ahead of every other leaf: in R33
  # the leaf balance named 401 leaves, and the incremental global route of
  # their delay buffers stopped with GRT-0232 (congestion). With an inner
  # net to split, the balance waits for the patch stage, which balances on
  # the next extraction.
  if {$tree_splits} {
    set tree_bypass {}
    set tree_shifts {}
    set tree_latest [tcl::mathfunc::max {*}[lmap group $tree_groups {
      set range [arrival_range [lindex $group 1]]
      expr {$range eq "" ? [continue] : [lindex $range 2]}
    }]]
    set leaf_delays {}
    puts "ECO: $tree_splits inner tree nets over $::env(TCC_ROUTE_TREE_SLEW) ps; the tree and leaf balance wait for the patch stage"
  } else {
    lassign [tree_balance_plan $tree_groups] tree_bypass tree_shifts tree_latest
    set leaf_delays [tree_leaf_plan $tree_groups $tree_shifts $tree_latest $::env(TCC_ECO_LEAF_SKEW_AIM) \
      $::env(TCC_CLOCK_BALANCE_STEP) $::env(TCC_ECO_LEAF_DELAYS)]
  }
  set hold_ends [hold_endpoints $::env(TCC_ECO_HOLD_AIM)]
  set slew_nets [lmap entry [split_candidates 1e9 1e9 $::env(TCC_ECO_SLEW)] {
    lassign $entry net driver over loads clock
    expr {$clock ? [continue] : $entry}
  }]
  # Wide nets: a signal net of many loads over the lower aim. The first
  # pass routes every net again, and in R23b that took a scan-enable net of
  # 102 loads from 262 ps at the fast corner before it to 330 ps at
  # sign-off, over the limit of 320 ps.
  set split_names {}
  foreach entry $slew_nets { dict set split_names [[lindex $entry 0] getName] 1 }
  set wide_nets [lmap entry [split_candidates 1e9 1e9 $::env(TCC_ECO_WIDE_SLEW)] {
    lassign $entry net driver over loads clock
    expr {$clock || [llength $loads] < $::env(TCC_ECO_WIDE_FANOUT) || [dict exists $split_names [$net getName]] ? [continue] : $entry}
  }]
  set port_nets [port_slew_nets $::env(TCC_ECO_SLEW)]
  set tree_nets [port_skew_nets]
  puts [format "ECO: tree balance takes out %d delay buffers, latest sink %.1f ps predicted; leaf balance puts delay buffers ahead of %d leaves" \
    [llength $tree_bypass] $tree_latest [llength $leaf_delays]]
  puts [format "ECO: %d hold endpoints under %s ps, %d signal nets over %s ps of slew, %d clock nets with sinks over %s ps" \
    [llength $hold_ends] $::env(TCC_ECO_HOLD_AIM) [llength $slew_nets] $::env(TCC_ECO_SLEW) \
    [llength $clock_nets] $::env(TCC_ECO_CLOCK_SLEW)]
  puts [format "ECO: %d nets of %s loads or more over %s ps, %d nets from input ports over %s ps of slew, %d tree nets ahead of late port registers" \
    [llength $wide_nets] $::env(TCC_ECO_WIDE_FANOUT) $::env(TCC_ECO_WIDE_SLEW) [llength $port_nets] $::env(TCC_ECO_SLEW) [llength $tree_nets]]
}
if {$pass == 1 && [llength $tree_bypass] + [llength $leaf_delays] + [llength $hold_ends] + [llength $slew_nets] + [llength $wide_nets] + [llength $clock_nets] + [llength $port_nets] + [llength $tree_nets]} {
  set patched 1
  # New clock nets keep to the clock layers of the global route's stage
  set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
  remove_fillers
  global_route -start_incremental
  detailed_placement
  set old_cells {}
  foreach inst [$block getInsts] { lappend old_cells $inst }

  # Port skew: a repeater of the tree net's driver at the centre of its
  # loads over the tree aim, ahead of the hold patch; the delay buffers go
  # with the database edits below
  set index 0
  set bypassed $tree_bypass
  foreach entry $tree_nets {
    lassign $entry net driver over register bypass
    incr index
    if {$bypass ne "" && $bypass ni $bypassed} { lappend bypassed $bypass }
    lassign [split_mean $over] x y
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $over {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_tree_$index -net_name eco_tree_net_$index
    puts "ECO: port skew $register, [llength $over] loads of [$net getName] behind a repeater"
  }

  # Leaf balance: delay buffers ahead of the early leaves, at the leaf
  set index 0
  foreach entry $leaf_delays {
    lassign $entry name count
    set leaf [$block findInst $name]
    set pin [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      incr index
      insert_buffer -buffer_cell $::env(TCC_CLOCK_DELAY_BUFFER) -net [sta::find_net [[$pin getNet] getName]] \
        -load_pins [list [sta_pin $pin]] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_eco_delay_$index -net_name clock_eco_delay_net_$index
    }
  }

  # Hold: the smallest delay cell that brings the endpoint to the aim
  set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  hold_delay_cells $hold_ends $::env(TCC_ECO_HOLD_AIM) eco_hold ECO
  set_dont_use $delay_cells

  # Slew: one buffer a net, half way between the driver and the loads over
  # the aim. The global route's rule (slew_split.tcl) puts the buffer at the
  # loads' centre when only some are over; in R24t that left a BUFx3 to
  # drive 60 um of wire to the buffer, whose input read 472 ps at sign-off.
  foreach entry $slew_nets {
    lassign $entry net driver over loads clock
    incr ::split_index
    lassign [split_mean $over] x y
    lassign [split_centre $driver] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
    insert_buffer -buffer_cell $::env(TCC_ROUTE_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $over {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name route_split_eco_$::split_index -net_name route_split_net_eco_$::split_index
    puts "ECO: slew [$net getName], [llength $over] of [llength $loads] loads behind a buffer"
  }

  # Wide nets: a stronger buffer at the centre of the loads over the aim
  set index 0
  foreach entry $wide_nets {
    lassign $entry net driver over loads clock
    incr index
    lassign [split_mean $over] x y
    insert_buffer -buffer_cell $::env(TCC_ECO_WIDE_BUFFER) -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $over {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_wide_$index -net_name eco_wide_net_$index
    puts "ECO: slew [$net getName], [llength $over] of [llength $loads] loads behind a buffer"
  }

  # Slew on nets that an input port drives: a buffer half way between the
  # port and the loads over the aim
  set index 0
  foreach entry $port_nets {
    lassign $entry net bterm over
    incr index
    lassign [split_mean $over] x y
    set box [$bterm getBBox]
    set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
    insert_buffer -buffer_cell $::env(TCC_ROUTE_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $over {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_$index -net_name eco_port_net_$index
    puts "ECO: slew [$net getName], [llength $over] loads of the port behind a buffer"
  }

  # Clock: a copy of the driver takes the loads over the aim
  foreach entry $clock_nets {
    lassign $entry net driver over loads clock
    set name clock_eco_[incr index]
    set moved [clock_copy $driver $loads $over $name]
    if {$moved} { puts "ECO: clock [$net getName], $moved of [llength $loads] sinks to $name" }
  }
  # Tree balance and port skew: the delay buffers named above are taken
  # out, their load joined to their input net
  foreach name $bypassed {
    set inst [$block findInst $name]
    set old_cells [lsearch -all -inline -not -exact $old_cells $inst]
    set fanin [[$inst findITerm A] getNet]
    set fanout [[$inst findITerm Y] getNet]
    foreach iterm [$fanout getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $fanin
      }
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $fanout
    puts "ECO: delay buffer $name taken out"
  }
  global_connect

  # Legalize the new cells only
  legalize_around $old_cells

  # Route again
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr taken }
  }
  end_incremental_route $::env(REPORTS_DIR)/congestion_eco.rpt ECO 1
  set unguided [unguided_nets [$block getNets] ECO]
  if {$unguided} {
    utl::error FLW 971 "ECO: $unguided nets without guides"
  }
  puts "ECO: wires of $taken nets taken up, routing again"
  set route_args [route_arguments $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(RESULTS_DIR)/maze_eco.log]
  detailed_route {*}$route_args
  # Antennas as in the flow's detailed route: one repair and a new route
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {![design_is_routed]} {
    utl::error FLW 972 "ECO: the design has unrouted nets after the patch"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Second pass: what stands after the ECO, for the log
if {$pass == 2} {
  tree_group_lines ECO [tree_groups]
  split_report "after the ECO" $::env(TCC_ECO_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW) $::env(TCC_ECO_SLEW)
  puts "ECO: [llength [port_slew_nets $::env(TCC_ECO_SLEW)]] nets from input ports over $::env(TCC_ECO_SLEW) ps of slew after the ECO"
  port_skew_nets
}

unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports

# CHECKS
# A cell may change its threshold voltage and nothing else; the patch adds
# cells named eco_*, clock_eco_* and route_split_eco_*, places the fillers
# again,
proc is_filler {name master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master]}
}
set swapped 0
set changed 0
set added 0
set fillers_before 0
dict for {name master} $before {
  if {[is_filler $name $master]} { incr fillers_before }
}
set fillers_after 0
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_filler $name $master]} { incr fillers_after; continue }
  if {![dict exists $before $name]} {
    if {$patched && [regexp {^(eco_|clock_eco_|route_split_eco_)} $name]} { incr added; continue }
    puts "ECO: new instance $name ($master)"
    incr changed
    continue
  }
  incr present
  set old [dict get $before $name]
  if {$old eq $master} continue
  incr swapped
  if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
    puts "ECO: $name changed from $old to $master"
    incr changed
  }
}
# and takes out the port-skew delay buffers it names
if {![info exists bypassed]} { set bypassed {} }
foreach name $bypassed {
  if {![regexp {^clock_delay} $name] || [$block findInst $name] ne "NULL"} {
    puts "ECO: $name was to be taken out"
    incr changed
  }
}
if {$present != [dict size $before] - $fillers_before - [llength $bypassed]} {
  puts "ECO: [expr {[dict size $before] - $fillers_before - [llength $bypassed] - $present}] instances fewer"
  incr changed
}
if {$changed} {
  utl::error FLW 970 "ECO: $changed instances changed more than their threshold voltage"
}
check_placement -verbose
puts "ECO: $swapped cells to a faster threshold voltage, $added cells added, fillers $fillers_before before and $fillers_after after"
timing_line ECO $pass "after the ECO"
write_db $::env(RESULTS_DIR)/$output_db
