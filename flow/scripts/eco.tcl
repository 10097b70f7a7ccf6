source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# PASSES
# The stage runs this script twice. The first pass reads the router's
# database and its extraction, swaps threshold voltages, and patches what
# swaps cannot mend (hold, slew and clock-pin slew misses) with new cells
# and a new detailed route. The second pass reads the first's database and
# a new extraction of it, and swaps threshold voltages only.
set pass $::env(TCC_ECO_PASS)
set input [expr {$pass == 1 ? "5_3_fillcell.odb" : "5_4_eco_patched.odb"}]
set output [expr {$pass == 1 ? "5_4_eco_patched.odb" : "5_route.odb"}]
set spef [expr {$pass == 1 ? "5_4_eco_before.spef" : "5_5_eco_after.spef"}]
read_db $::env(RESULTS_DIR)/$input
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
# Hold and slew are repaired ahead of routing, with margins set for the
# routed figures; the misses left after routing are patched below.

# EXTRACTED PARASITICS
# The extraction is written by a session of its own (eco_extract.tcl):
# extract_parasitics drops the router's patch shapes from the wires, and
# R19's ECO, which extracted in this session and then wrote the database,
# lost them all and failed routing, DRC and LVS at sign-off. Each corner
# reads the extraction by itself, since with one read the fast corner's
# hold came out a few picoseconds off sign-off's.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::spef
  }
}
read_parasitics

proc slack_line {label} {
  puts [format "ECO: pass %d, %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::pass $label \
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

# PATCH (first pass only)
# What a swap cannot mend is patched with new cells: a delay cell ahead of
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
  source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
  source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl
  set dbu [$block getDbUnitsPerMicron]
  set hold_ends {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::env(TCC_ECO_HOLD_AIM)] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    lappend hold_ends [list [get_full_name $pin] [get_property $end slack]]
  }
  set slew_nets [lmap entry [split_candidates 1e9 1e9 $::env(TCC_ECO_SLEW)] {
    lassign $entry net driver over loads clock
    expr {$clock ? [continue] : $entry}
  }]
  set clock_nets [lmap entry [split_candidates $::env(TCC_ECO_CLOCK_SLEW) 1e9 1e9] {
    lassign $entry net driver over loads clock
    expr {$clock ? $entry : [continue]}
  }]
  puts [format "ECO: %d hold endpoints under %s ps, %d signal nets over %s ps of slew, %d clock nets with sinks over %s ps" \
    [llength $hold_ends] $::env(TCC_ECO_HOLD_AIM) [llength $slew_nets] $::env(TCC_ECO_SLEW) \
    [llength $clock_nets] $::env(TCC_ECO_CLOCK_SLEW)]
}
if {$pass == 1 && [llength $hold_ends] + [llength $slew_nets] + [llength $clock_nets]} {
  set patched 1
  remove_fillers
  global_route -start_incremental
  detailed_placement
  set old_cells {}
  foreach inst [$block getInsts] { lappend old_cells $inst }

  # Hold: the smallest delay cell that brings the endpoint to the aim, as
  # long as its setup keeps the ECO's setup margin
  set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set index 0
  foreach entry $hold_ends {
    lassign $entry name slack
    set pin [get_pins $name]
    if {[get_property $pin slack_min] >= $::env(TCC_ECO_HOLD_AIM)} continue
    lassign [split_centre [sta::sta_to_db_pin $pin]] x y
    incr index
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(TCC_ECO_DELAY_CELLS) 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index]]
    set chosen [[$buffer getMaster] getName]
    foreach cell [lrange $::env(TCC_ECO_DELAY_CELLS) 1 end] {
      if {[get_property $pin slack_min] >= $::env(TCC_ECO_HOLD_AIM)} break
      set previous [[$buffer getMaster] getName]
      replace_cell [$buffer getName] $cell
      if {[get_property $pin slack_max] < $::env(TCC_ECO_SETUP_MARGIN)} {
        replace_cell [$buffer getName] $previous
        break
      }
      set chosen $cell
    }
    puts [format "ECO: hold %-56s %6.1f ps, %s, now %6.1f ps (setup %6.1f ps)" $name $slack $chosen \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  set_dont_use $delay_cells

  # Slew: one buffer a net, by the rule of the global route's split
  foreach entry $slew_nets {
    lassign $entry net driver over loads clock
    incr ::split_index
    split_signal_net $net $driver $over $loads eco_$::split_index
    puts "ECO: slew [$net getName], [llength $over] of [llength $loads] loads behind a buffer"
  }

  # Clock: a copy of the leaf driver takes the sinks over the aim, or the
  # farther half if every sink is over it. The copies are made in the
  # database, after every resizer command (see slew_split.tcl).
  foreach entry $clock_nets {
    lassign $entry net driver over loads clock
    set source [$driver getInst]
    set master [$source getMaster]
    if {[llength $over] == [llength $loads]} {
      set points [lmap iterm $loads { concat [list $iterm] [split_centre $iterm] }]
      set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
      set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set ordered [lsort -integer -index $axis $points]
      set over [lmap point [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $point 0 }]
    }
    if {![llength $over]} continue
    incr index
    set copy [odb::dbInst_create $block $master clock_eco_$index]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block clock_eco_${index}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $over {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [split_mean $over] x y
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts "ECO: clock [$net getName], [llength $over] of [llength $loads] sinks to clock_eco_$index"
  }
  global_connect

  # Legalize the new cells only
  foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } else { set kept([$inst getName]) 1 }
  }
  detailed_placement
  foreach inst $old_cells {
    if {![info exists kept([$inst getName])]} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # Route again
  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr taken }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      puts "ECO: no guides for [$net getName]"
      incr unguided
    }
  }
  if {$unguided} {
    utl::error FLW 971 "ECO: $unguided nets without guides"
  }
  puts "ECO: wires of $taken nets taken up, routing again"
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log] $route_args -verbose 1]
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

unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports

# CHECKS
# A cell may change its threshold voltage and nothing else; the patch adds
# cells named eco_*, clock_eco_* and route_split_eco_*, and places the
# fillers again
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
if {$present != [dict size $before] - $fillers_before} {
  puts "ECO: [expr {[dict size $before] - $fillers_before - $present}] instances fewer"
  incr changed
}
if {$changed} {
  utl::error FLW 970 "ECO: $changed instances changed more than their threshold voltage"
}
check_placement -verbose
puts "ECO: $swapped cells to a faster threshold voltage, $added cells added, fillers $fillers_before before and $fillers_after after"
slack_line "after the ECO"
write_db $::env(RESULTS_DIR)/$output
