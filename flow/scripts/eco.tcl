source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

# THRESHOLD-VOLTAGE ECO
# The last setup misses of the routed database are repaired by swapping
# cells on the failing paths to a faster threshold voltage. The kit's
# three flavours of a cell have the same outline and the same pin shapes,
# and differ only in their implant layers, so no cell moves and no wire
# changes: the routing, its checks and its extraction stay as they are.
#
# The routed ECOs tried before this one changed wires, and each failed on
# this design (see the run records): with every wire laid again the slack
# moved by tens of picoseconds from the repaired figure (R17e), and with
# only the changed nets laid again the router passed a million violations
# at 30% of its first pass (R18). Hold and slew are repaired ahead of
# routing, with margins set for the routed figures.

# EXTRACTED PARASITICS
# The extraction is written by a session of its own (eco_extract.tcl):
# extract_parasitics drops the router's patch shapes from the wires, and
# R19's ECO, which extracted in this session and then wrote the database,
# lost them all and failed routing, DRC and LVS at sign-off. Each corner
# reads the extraction by itself, since with one read the fast corner's
# hold came out a few picoseconds off sign-off's.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
  }
}
read_parasitics

proc slack_line {label} {
  puts [format "ECO: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
slack_line "routed"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Each round takes the paths that miss the margin, worst first, and swaps
# every cell on them that has a faster flavour to the fastest, as long as
# each of the cell's pins keeps the hold guard at the fast corner; the
# extraction is then read again and the design timed anew. The resizer's
# own swap move was not used: inside repair_timing it crashed in the
# global router's callbacks (R18), since the routed database has guides
# and no global route is run here.
#
# The AXI ports are left out of the hold guard as in the other steps:
# with both corners in one session, cfg_clk_out's latency mixes them and
# shows hold misses that a session of one corner does not have.
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports
set ::fast_suffix _ASAP7_75t_$::env(TCC_ECO_FAST_VT)
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base flavour] || "_ASAP7_75t_$flavour" eq $::fast_suffix} { return "" }
  set master [[ord::get_db] findMaster $base$::fast_suffix]
  if {$master eq "NULL" || [get_lib_cells -quiet */$base$::fast_suffix] eq ""} { return "" }
  return $master
}
proc hold_guarded {sta_inst} {
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $::env(TCC_ECO_HOLD_GUARD)} { return 0 }
  }
  return 1
}
for {set round 1} {$round <= $::env(TCC_ECO_ROUNDS)} {incr round} {
  set swaps {}
  set held 0
  set ends [sta::find_timing_paths -path_delay max -group_path_count $::env(TCC_ECO_PATHS) \
    -endpoint_path_count 1 -slack_max $::env(TCC_ECO_SETUP_MARGIN)]
  if {$ends eq ""} break
  # The paths' instances are read before anything else is asked of the
  # timer, since a later query frees the path ends
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set sta_inst [$pin instance]
      dict set candidates [get_full_name $sta_inst] $sta_inst
    }
  }
  set path_count [llength $ends]
  unset ends
  dict for {full_name sta_inst} $candidates {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [faster_master $inst]
    if {$master eq ""} continue
    if {![hold_guarded $sta_inst]} { incr held; continue }
    dict set swaps [$inst getName] $master
  }
  if {![dict size $swaps]} break
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster $master
  }
  read_parasitics
  slack_line [format "round %d, %d paths under the margin, %d cells swapped, %d kept for hold" \
    $round $path_count [dict size $swaps] $held]
}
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

unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports

# CHECKS
# A cell may change its threshold voltage and nothing else
set swapped 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    puts "ECO: new instance $name ($master)"
    incr changed
    continue
  }
  set old [dict get $before $name]
  if {$old eq $master} continue
  incr swapped
  if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
    puts "ECO: $name changed from $old to $master"
    incr changed
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  puts "ECO: [expr {[dict size $before] - [llength [$block getInsts]]}] instances fewer"
  incr changed
}
if {$changed} {
  utl::error FLW 970 "ECO: $changed instances changed more than their threshold voltage"
}
check_placement -verbose
puts "ECO: $swapped cells to a faster threshold voltage"
slack_line "after the ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
