source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# POST-ECO PATCH
# The ECO's first pass decides its patches on the router's extraction and
# then routes every net again; that route moved hold by up to 9 ps and
# slews by up to 70 ps after the decisions (R24: hold -4.3 ps at FF on three
# scan inputs, one clock pin at 63.8 ps at TT, 19 signal pins over 320 ps at
# SS), and no pass after it adds cells. This stage mends what stands after
# the ECO in a few passes, each on a new extraction of the database before
# it, with few edits:
#   - a signal driver whose loads read over TCC_PATCH_SLEW takes a larger
#     drive strength of the same cell and flavour, the smallest that brings
#     its loads under the aim as timed on the net's extracted wires; if none
#     does, the loads over the aim also move behind a new buffer at their
#     centre (R24's worst nets had 230 to 270 um of routed wire and 150 to
#     200 vias for loads 60 um apart, so that a BUFx24 driver still left
#     443 ps);
#   - a clock leaf buffer whose sinks read over TCC_PATCH_CLOCK_SLEW takes a
#     larger drive strength the same way; if none is enough, a copy of it
#     at their centre takes those sinks, as in the ECO's first pass;
#   - an endpoint under TCC_PATCH_HOLD_AIM at the fast corner gets a delay
#     cell ahead of it, as in the ECO's first pass;
#   - an AXI input under TCC_PATCH_SHIFT_HOLD_AIM in shift at the slow
#     corner gets a delay cell behind its input buffer (see the shift step).
# A new buffer's nets have no extraction within the pass, so the next pass
# reads what it gave. Only the nets whose pins were added, moved or resized
# lose their wires and are routed again; every other wire stays. Should the
# detailed router stop on a pin without an access point (DRT-1231) on a net
# that was not touched, that net's wire is taken up too and the route is
# run again.
#
# Each pass runs the script three times: TCC_PATCH_STEP=extract writes the
# extraction of the pass's input in a session of its own (see
# eco_extract.tcl for why); TCC_PATCH_STEP=shift, with the slow corner
# alone, chooses the shift-mode delay cells and writes them to a list;
# TCC_PATCH_STEP=patch reads all three and writes the pass's database.
# Pass 1 reads the ECO's database (5_5_eco.odb).
set step $::env(TCC_PATCH_STEP)
set pass $::env(TCC_PATCH_PASS)
set input [expr {$pass == 1 ? "5_5_eco.odb" : "5_6_patch_[expr {$pass - 1}].odb"}]
set spef 5_6_patch_${pass}_before.spef
read_db $::env(RESULTS_DIR)/$input
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  exit
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_list $::env(RESULTS_DIR)/5_6_patch_${pass}_shift.txt

# AXI INPUT HOLD IN SHIFT
# In shift mode the tester drives the AXI inputs on scan_clk with the
# budget counted from the register nearest the mean scan_clk arrival, and
# the configuration registers that take them sit on the configuration root,
# which the ECO's shift alignment delays (R27 at sign-off, SS: s_axi_wstrb[0]
# -4.3 ps, s_axi_awaddr[2] +0.4, [5] +5.6, s_axi_wstrb[1] +7.4). The func
# session below mixes two corners and does not load these constraints, so
# this step reads them with the slow corner alone (the stage runs it with
# CORNERS = slow), on the pass's extraction. The SPEF is read before the
# SDC, since the SDC's port budgets take their reference register from the
# arrivals at hand, and the scan enable is left free with every scan flop's
# SE held at 1 instead, since OpenSTA passes no clock through a clock gate
# whose SE is held at 1 and the reference would then be drawn from the
# ungated registers only. On R27's ECO database this step read the four
# inputs named within 0.1 ps of sign-off on R27's patched one (s_axi_wstrb[0]
# -4.4 ps); the aim leaves room for the new net's wire. An input under
# TCC_PATCH_SHIFT_HOLD_AIM gets the smallest delay cell of
# TCC_ECO_DELAY_CELLS that brings it to the aim, behind its input buffer so
# that only paths from the port slow down; the patch step places it and
# routes it, and reads func setup through it. The new net has no extraction
# within the pass, so the next pass reads what it gave.
if {$step eq "shift"} {
  if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 987 "PATCH: the shift step reads one corner, not $::env(CORNERS)"
  }
  read_spef $::env(RESULTS_DIR)/$spef
  set source [open $::env(TCC_SHIFT_SDC_FILE)]
  set text [read $source]
  close $source
  set free {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]}
  if {[regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text $free text] != 1} {
    utl::error FLW 988 "PATCH: the shift constraints hold scan_en other than by one set_case_analysis line"
  }
  set shift_sdc $::env(OBJECTS_DIR)/tcc_shift_patch.sdc
  set target [open $shift_sdc w]
  puts $target $text
  close $target
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set aim $::env(TCC_PATCH_SHIFT_HOLD_AIM)
  set delay_cells [get_lib_cells $::env(TCC_ECO_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set chosen_list {}
  set index 0
  foreach port [lsort [lmap object [get_ports -filter "direction == input" {s_axi_*}] { get_full_name $object }]] {
    set pin [get_ports $port]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || [string match -nocase *inf* $slack] || $slack >= $aim} continue
    # behind the input buffer where the port drives one buffer alone
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer_inst [[lindex $loads 0] getInst]
      foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    lassign [split_mean $loads] x y
    incr index
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(TCC_ECO_DELAY_CELLS) 0] \
      -net [sta::find_net [$net getName]] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shift_trial_$index -net_name shift_trial_net_$index]]
    set chosen [[$cell getMaster] getName]
    foreach master [lrange $::env(TCC_ECO_DELAY_CELLS) 1 end] {
      if {[get_property $pin slack_min] >= $aim} break
      replace_cell [$cell getName] $master
      set chosen $master
    }
    set now [get_property $pin slack_min]
    puts [format "PATCH: shift hold %-20s %6.1f ps, %s on %s (%d loads), now %6.1f ps (setup %.1f ps)" \
      $port $slack $chosen [$net getName] [llength $loads] $now [get_property $pin slack_max]]
    if {$now < $aim} {
      puts "PATCH: shift hold $port stays under the aim with the largest delay cell"
    }
    lappend chosen_list [list $port [$net getName] $chosen]
  }
  set target [open $shift_list w]
  foreach entry $chosen_list { puts $target $entry }
  close $target
  puts "PATCH: pass $pass, [llength $chosen_list] AXI inputs under the shift hold aim of $aim ps"
  exit
}
if {![file exists $shift_list]} {
  utl::error FLW 989 "PATCH: no list $shift_list from the shift step"
}
set shift_file [open $shift_list]
set shift_entries [lsearch -all -inline -not [split [read $shift_file] "\n"] {}]
close $shift_file

set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]
# Each corner reads the extraction by itself (see eco.tcl)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
# The AXI ports stay out of the hold patch as in the ECO: with both corners
# in one session, cfg_clk_out's latency mixes them
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports

proc patch_line {label} {
  puts [format "PATCH: pass %d, %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::pass $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
patch_line "before the patch"
split_report "before patch pass $pass" $::env(TCC_PATCH_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW) $::env(TCC_PATCH_SLEW)

# DRIVE STRENGTHS
# The larger drive strengths of a cell: same function name and flavour
# (BUFx2_ASAP7_75t_R to BUFx3, BUFx4, BUFx4f, ... _R), from the smallest,
# leaving out the flow's cells not to use
proc larger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base size fast flavour]} { return {} }
  set width [[$inst getMaster] getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {$other eq $name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other]} continue
      if {[$master getWidth] < $width} continue
      set skip 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other]} { set skip 1 }
      }
      if {$skip || [get_lib_cells -quiet */$other] eq ""} continue
      lappend found [list $other [$master getWidth]]
    }
  }
  lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}
# The worst slew over a net's loads, and over the driver's own inputs
proc loads_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set worst [expr {max($worst, [split_slew $iterm])}] }
  }
  return $worst
}
proc inputs_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set worst [expr {max($worst, [split_slew $iterm])}] }
  }
  return $worst
}
# Resizes the driver of a net until its loads read under the aim; keeps the
# largest size that helps if none reaches it. A size that takes the
# driver's own inputs over the input aim is not used. Returns the sizes.
proc resize_for_slew {driver aim input_aim} {
  set inst [$driver getInst]
  set net [$driver getNet]
  set original [[$inst getMaster] getName]
  set best $original
  set best_slew [loads_slew $net]
  foreach master [larger_masters $inst] {
    replace_cell [$inst getName] $master
    set slew [loads_slew $net]
    if {[inputs_slew $inst] > $input_aim || $slew >= $best_slew} continue
    set best $master
    set best_slew $slew
    if {$slew <= $aim} break
  }
  if {[[$inst getMaster] getName] ne $best} { replace_cell [$inst getName] $best }
  list $original $best $best_slew
}

# ROUTING VIOLATIONS
# The nets that the router's report names, and the number of violations
# in it. R25's ECO route ended with two M3 spacing violations of one net
# against a macro's obstruction, which 60 iterations had not cleared; the
# pass takes up the wires of such nets so that they are routed anew.
proc drc_nets {report} {
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
    foreach token [regexp -all -inline {net:\S+} $line] {
      dict set nets [string range $token 4 end] 1
    }
  }
  close $file
  list $count [dict keys $nets]
}
set previous_drc $::env(REPORTS_DIR)/[expr {$pass == 1 ? "5_4_eco_drc.rpt" : "5_6_patch_[expr {$pass - 1}]_drc.rpt"}]
if {![file exists $previous_drc]} {
  utl::error FLW 986 "PATCH: no routing report $previous_drc from the route before"
}
lassign [drc_nets $previous_drc] inherited_count inherited
puts "PATCH: pass $pass, $inherited_count routing violations before it, on [llength $inherited] nets"

set sizes [dict create]
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Signal slew: the drivers of nets with a load over the aim; the loads
# still over it move behind a buffer at their centre, unless that centre
# is within TCC_PATCH_SPLIT_NEAR (um) of the driver
set resized {}
set splits 0
foreach entry [split_candidates 1e9 1e9 $::env(TCC_PATCH_SLEW)] {
  lassign $entry net driver over loads clock
  if {$clock} continue
  set before [loads_slew $net]
  lassign [resize_for_slew $driver $::env(TCC_PATCH_SLEW) $::env(TCC_PATCH_SLEW)] original best slew
  puts [format "PATCH: slew %-40s %-28s %6.1f ps, %s %6.1f ps" [$net getName] $original $before $best $slew]
  if {$best ne $original} { lappend resized [[$driver getInst] getName] }
  if {$slew <= $::env(TCC_PATCH_SLEW)} continue
  set over [lmap iterm $loads { expr {[split_slew $iterm] > $::env(TCC_PATCH_SLEW) ? $iterm : [continue]} }]
  lassign [split_mean $over] x y
  lassign [split_centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < $::env(TCC_PATCH_SPLIT_NEAR) * $dbu} {
    puts "PATCH: slew [$net getName], loads over the aim centred near the driver, not split"
    continue
  }
  incr splits
  insert_buffer -buffer_cell $::env(TCC_PATCH_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $over {sta_pin $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_split_${pass}_$splits -net_name patch_split_net_${pass}_$splits
  puts "PATCH: slew [$net getName], [llength $over] of [llength $loads] loads behind patch_split_${pass}_$splits"
}
# Clock sinks: the leaf buffers of sinks over the aim; where no size brings
# them under it, the driver keeps its size and gets a copy after the hold
# patch
set clock_copies {}
foreach entry [split_candidates $::env(TCC_PATCH_CLOCK_SLEW) 1e9 1e9] {
  lassign $entry net driver over loads clock
  if {!$clock} continue
  set before [loads_slew $net]
  lassign [resize_for_slew $driver $::env(TCC_PATCH_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW)] original best slew
  puts [format "PATCH: clock %-39s %-28s %6.1f ps, %s %6.1f ps" [$net getName] $original $before $best $slew]
  if {$slew > $::env(TCC_PATCH_CLOCK_SLEW)} {
    # no size is enough: the driver keeps its size and is copied
    if {$best ne $original} { replace_cell [[$driver getInst] getName] $original }
    puts "PATCH: clock [$net getName] keeps $original and gets a copy"
    lappend clock_copies [$net getName]
  } elseif {$best ne $original} {
    lappend resized [[$driver getInst] getName]
  }
}
patch_line "after resizing"

# Hold: the smallest delay cell that brings the endpoint to the aim, as long
# as its setup keeps the ECO's setup margin
set hold_ends {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $::env(TCC_PATCH_HOLD_AIM)] {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} continue
  lappend hold_ends [list [get_full_name $pin] [get_property $end slack]]
}
set delay_cells [get_lib_cells $::env(TCC_ECO_DELAY_CELLS)]
unset_dont_use $delay_cells
set index 0
foreach entry $hold_ends {
  lassign $entry name slack
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= $::env(TCC_PATCH_HOLD_AIM)} continue
  lassign [split_centre [sta::sta_to_db_pin $pin]] x y
  incr index
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(TCC_ECO_DELAY_CELLS) 0] \
    -net [get_nets -of_objects $pin] -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_hold_${pass}_$index -net_name patch_hold_net_${pass}_$index]]
  set chosen [[$buffer getMaster] getName]
  foreach cell [lrange $::env(TCC_ECO_DELAY_CELLS) 1 end] {
    if {[get_property $pin slack_min] >= $::env(TCC_PATCH_HOLD_AIM)} break
    set previous [[$buffer getMaster] getName]
    replace_cell [$buffer getName] $cell
    if {[get_property $pin slack_max] < $::env(TCC_ECO_SETUP_MARGIN)} {
      replace_cell [$buffer getName] $previous
      break
    }
    set chosen $cell
  }
  puts [format "PATCH: hold %-56s %6.1f ps, %s, now %6.1f ps (setup %6.1f ps)" $name $slack $chosen \
    [get_property $pin slack_min] [get_property $pin slack_max]]
}
# Shift hold on the AXI inputs: the delay cells chosen by the shift step;
# func setup through each is read here, where the func constraints stand
set shift_cells 0
foreach entry $shift_entries {
  lassign $entry port name master
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "PATCH: shift hold $port, no net $name"
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [split_mean $loads] x y
  incr shift_cells
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [sta::find_net $name] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_shift_${pass}_$shift_cells -net_name patch_shift_net_${pass}_$shift_cells]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set output [sta_pin $iterm] }
  }
  puts [format "PATCH: shift hold %-20s %s (%s) behind %s, func setup through it %.1f ps" \
    $port [$buffer getName] $master $name [get_property $output slack_max]]
}
set_dont_use $delay_cells
patch_line "after the hold patch (new nets unextracted)"

# Clock copies: the sinks over the aim, or the farther half if every sink
# is over it, move to a copy of the leaf driver at their centre. The copies
# are made in the database, after every resizer command (see slew_split.tcl).
set copies 0
foreach name $clock_copies {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set over [lmap iterm $loads { expr {[split_slew $iterm] > $::env(TCC_PATCH_CLOCK_SLEW) ? $iterm : [continue]} }]
  if {[llength $over] == [llength $loads]} {
    set points [lmap iterm $loads { concat [list $iterm] [split_centre $iterm] }]
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $points]
    lassign [split_centre $driver] driver_x driver_y
    set near [expr {$axis == 1 ? $driver_x : $driver_y}]
    # the half farther from the driver along the wider axis
    if {abs([lindex $ordered 0 $axis] - $near) > abs([lindex $ordered end $axis] - $near)} {
      set ordered [lreverse $ordered]
    }
    set over [lmap point [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $point 0 }]
  }
  if {![llength $over]} continue
  incr copies
  set source [$driver getInst]
  set master [$source getMaster]
  set copy [odb::dbInst_create $block $master patch_clock_${pass}_$copies]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block patch_clock_net_${pass}_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $over {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [split_mean $over] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  puts "PATCH: clock $name, [llength $over] of [llength $loads] sinks to patch_clock_${pass}_$copies"
}
global_connect
puts [format "PATCH: pass %d, %d drivers resized, %d signal splits, %d delay cells, %d shift delay cells, %d clock copies" \
  $pass [llength $resized] $splits $index $shift_cells $copies]

set output 5_6_patch_${pass}.odb
if {![llength $resized] && !$splits && !$index && !$shift_cells && !$copies && !$inherited_count} {
  puts "PATCH: pass $pass, nothing to patch"
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/$output
  exit
}

# PLACEMENT
# The new and resized cells are legalized; the others stay locked
set old_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $sizes [$inst getName]] && [lsearch -exact $resized [$inst getName]] < 0} { lappend old_cells $inst }
}
foreach inst $old_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } else { set kept([$inst getName]) 1 }
}
detailed_placement
foreach inst $old_cells {
  if {![info exists kept([$inst getName])]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# ROUTING
# The nets of every cell that is new, resized or moved lose their wires
proc take_up {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name]} {
    lassign [dict get $sizes $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$location ne [$inst getLocation]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
# A net named in the report before gets a new global route as well: one
# of its loads is disconnected and connected again, which marks it for the
# incremental global route
foreach name $inherited {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set touched $name 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
set taken 0
foreach name [dict keys $touched] {
  incr taken [take_up [$block findNet $name]]
}
puts "PATCH: $moved cells moved in legalization, wires of $taken of [dict size $touched] touched nets taken up"
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_patch_${pass}.rpt
set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    puts "PATCH: no guides for $name"
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 981 "PATCH: $unguided nets without guides"
}
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_6_patch_${pass}_drc.rpt
set route_args [concat [list -output_drc $drc_report \
  -output_maze $::env(RESULTS_DIR)/maze_patch_${pass}.log] $route_args -verbose 1]
# A pin without an access point on a net that kept its wire: that net is
# taken up too (the router's message is read from the log's copy that
# utl::teeString keeps; the Tcl error carries only the message's number).
# Nets left with violations are taken up and routed again. Up to
# TCC_PATCH_ROUTE_TRIES routes in all.
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    lassign [drc_nets $drc_report] left_count left
    if {!$left_count} break
    if {$try >= $::env(TCC_PATCH_ROUTE_TRIES) || ![llength $left]} {
      puts "PATCH: pass $pass left $left_count routing violations, on nets [join $left {, }]"
      break
    }
    puts "PATCH: route $try left $left_count violations on [join $left {, }], taken up"
    foreach name $left { take_up [$block findNet $name] }
    continue
  }
  if {$try >= $::env(TCC_PATCH_ROUTE_TRIES) || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    utl::error FLW 982 "PATCH: detailed route failed: $message"
  }
  # the router names the pin as the database does, escapes and all; the
  # last slash, unescaped, stands before the pin's own name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 983 "PATCH: detailed route failed on $pin_name, which has no net: $message"
  }
  puts "PATCH: route $try stopped on $pin_name without an access point, its net [[$iterm getNet] getName] taken up"
  take_up [$iterm getNet]
}
# Antennas as in the flow's detailed route: one repair and a new route
if {[repair_antennas]} {
  detailed_route {*}$route_args
  lassign [drc_nets $drc_report] left_count left
  if {$left_count} {
    puts "PATCH: pass $pass left $left_count routing violations, on nets [join $left {, }]"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_patch_${pass}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 984 "PATCH: the design has unrouted nets after the patch"
}
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
# A cell may change its drive strength within its function and flavour and
# nothing else; the patch adds cells named patch_* only
set changed 0
set added 0
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  if {![dict exists $sizes $name]} {
    if {[regexp {^patch_(hold|split|clock|shift)_} $name] || [regexp {^ANTENNA} $master]} { incr added; continue }
    puts "PATCH: new instance $name ($master)"
    incr changed
    continue
  }
  incr present
  set old [lindex [dict get $sizes $name] 0]
  if {$old eq $master} continue
  set pattern {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$}
  if {[regsub $pattern $old {\1\2}] ne [regsub $pattern $master {\1\2}] || [lsearch -exact $resized $name] < 0} {
    puts "PATCH: $name changed from $old to $master"
    incr changed
  }
}
set fillers_before 0
dict for {name entry} $sizes {
  if {[string match FILLER* [lindex $entry 0]] || [string match DECAP* [lindex $entry 0]]} { incr fillers_before }
}
if {$present != [dict size $sizes] - $fillers_before} {
  puts "PATCH: [expr {[dict size $sizes] - $fillers_before - $present}] instances fewer"
  incr changed
}
if {$changed} {
  utl::error FLW 985 "PATCH: $changed instances changed more than the patch allows"
}
check_placement -verbose
puts "PATCH: pass $pass done, [llength $resized] drivers resized, $added cells added"
write_db $::env(RESULTS_DIR)/$output
