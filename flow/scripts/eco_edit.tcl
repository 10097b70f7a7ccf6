# Edits on the routed database shared by the ECO (eco.tcl) and the patch
# stage (eco_patch.tcl). Needs clock_balance.tcl and slew_split.tcl.

# EXTRACTION
# Each corner reads the extraction by itself, since with one read the fast
# corner's hold came out a few picoseconds off sign-off's.
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc timing_line {prefix pass label} {
  puts [format "%s: pass %d, %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $prefix $pass $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# SETUP SWAPS
# Each round takes the paths that miss TCC_ECO_SETUP_MARGIN, worst first,
# and swaps every cell on them that has a faster flavour to the fastest, as
# long as each of the cell's pins keeps TCC_ECO_HOLD_GUARD at the fast
# corner; the extraction is then read again (the command given) and the
# design timed anew. The kit's three flavours of a cell have the same
# outline and pin shapes and differ only in their implant layers, so no
# wire changes. The resizer's own swap move was not used: inside
# repair_timing it crashed in the global router's callbacks (R18), since
# the routed database has guides and no global route is run there.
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

proc setup_swaps {prefix pass reread} {
  set block [ord::get_db_block]
  set total 0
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
    incr total [dict size $swaps]
    uplevel #0 $reread
    timing_line $prefix $pass [format "round %d, %d paths under the margin, %d cells swapped, %d kept for hold" \
      $round $path_count [dict size $swaps] $held]
  }
  return $total
}

# HOLD
# Register endpoints under the aim, as {pin slack}, worst first
proc hold_endpoints {aim} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $aim] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} continue
    lappend found [list [get_full_name $pin] [get_property $end slack]]
  }
  return $found
}

# The smallest delay cell of TCC_ECO_DELAY_CELLS that brings each endpoint
# to the aim, as long as its setup keeps the ECO's setup margin. The delay
# cells must be free for use. Returns the number of cells.
proc hold_delay_cells {ends aim name prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach entry $ends {
    lassign $entry pin_name slack
    set pin [get_pins $pin_name]
    if {[get_property $pin slack_min] >= $aim} continue
    lassign [split_centre [sta::sta_to_db_pin $pin]] x y
    incr index
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(TCC_ECO_DELAY_CELLS) 0] \
      -net [get_nets -of_objects $pin] -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_$index -net_name ${name}_net_$index]]
    set chosen [[$buffer getMaster] getName]
    foreach cell [lrange $::env(TCC_ECO_DELAY_CELLS) 1 end] {
      if {[get_property $pin slack_min] >= $aim} break
      set previous [[$buffer getMaster] getName]
      replace_cell [$buffer getName] $cell
      if {[get_property $pin slack_max] < $::env(TCC_ECO_SETUP_MARGIN)} {
        replace_cell [$buffer getName] $previous
        break
      }
      set chosen $cell
    }
    puts [format "%s: hold %-56s %6.1f ps, %s, now %6.1f ps (setup %6.1f ps)" $prefix $pin_name $slack $chosen \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $index
}

# CLOCK COPIES
# A copy of a leaf driver takes the sinks over the aim, or the half farther
# from the driver along the sinks' wider spread if every sink is over it.
# The copy is made in the database, after every resizer command (see
# slew_split.tcl). Returns the number of sinks moved.
proc clock_copy {driver loads over name} {
  set block [ord::get_db_block]
  if {[llength $over] == [llength $loads]} {
    set points [lmap iterm $loads { concat [list $iterm] [split_centre $iterm] }]
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $points]
    lassign [split_centre $driver] driver_x driver_y
    set near [expr {$axis == 1 ? $driver_x : $driver_y}]
    if {abs([lindex $ordered 0 $axis] - $near) > abs([lindex $ordered end $axis] - $near)} {
      set ordered [lreverse $ordered]
    }
    set over [lmap point [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $point 0 }]
  }
  if {![llength $over]} { return 0 }
  set source [$driver getInst]
  set master [$source getMaster]
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $over {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [split_mean $over] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return [llength $over]
}

# SHIFT CONSTRAINTS
# A copy of the shift SDC in which every scan flop's SE pin is held at 1 in
# place of scan_en. OpenSTA passes no clock through a clock gate whose SE
# is held at 1, so the port budgets would otherwise take their reference
# register from the ungated registers alone.
proc shift_sdc_copy {source_path target_path prefix} {
  set source [open $source_path]
  set text [read $source]
  close $source
  set free {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]}
  if {[regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text $free text] != 1} {
    utl::error FLW 988 "$prefix: the shift constraints hold scan_en other than by one set_case_analysis line"
  }
  set target [open $target_path w]
  puts $target $text
  close $target
}

# PLACEMENT
# The cells given stay locked while the others are legalized
proc legalize_around {old_cells} {
  set kept {}
  foreach inst $old_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } else { dict set kept [$inst getName] 1 }
  }
  detailed_placement
  foreach inst $old_cells {
    if {![dict exists $kept [$inst getName]]} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
}

# ROUTING
# The flow's detailed-route arguments
proc route_arguments {drc_report maze_log} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  concat [list -output_drc $drc_report -output_maze $maze_log] $route_args -verbose 1
}

# The end of an incremental global route. GRT-0232 (congestion) ended
# R33a's and R33b's ECO there, on a route stage's database that had ended
# with no gcell over its capacity, though R32c's ECO had ended on R29's.
# The incremental route ends allowing congestion. With a full route, as
# in the ECO, whose detailed route takes up every wire anyway, the design
# is then routed globally from the start with the route stage's layer
# settings and the flow's arguments, which stops with GRT-0116 if gcells
# stay over their capacity. Without one, as in the patch stage, the
# router's report counts the gcells left over, and the detailed route's
# violations decide; the router writes that report only when some gcell
# is over (R33a's reports: none for its routes without overflow).
proc end_incremental_route {report prefix full} {
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {$full} {
    file delete -force $report
    # The layer settings of the route stage. Its hold exceptions on the
    # AXI ports come with them; no timing is read after this route.
    source $::env(TCC_FLOW_DIR)/scripts/route_layers.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $report
    puts "$prefix: routed globally from the start, with no gcell over its capacity"
    return 0
  }
  set over [congested_gcells $report]
  if {$over} {
    puts "$prefix: the incremental global route left $over gcells over their capacity"
  }
  return $over
}

proc congested_gcells {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [llength [lsearch -all -regexp [split [read $file] "\n"] {^violation type:}]]
  close $file
  if {!$count} {
    utl::error FLW 993 "congestion report $report has no gcell in it"
  }
  return $count
}

# Nets of more than one pin left without guides by the global router
proc unguided_nets {nets prefix} {
  set count 0
  foreach net $nets {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      puts "$prefix: no guides for [$net getName]"
      incr count
    }
  }
  return $count
}
