# SLEW SPLIT
# The resizer's repair_design picks its repeaters on Steiner-tree estimates
# of the wires, so a net that the router detours or lays on resistive
# layers can keep a load over the slew limit, and repair_design then leaves
# it alone. On R22 the global route's estimate left 237 input pins over 65%
# of the limit on 42 nets after the second repair; the worst, a placement
# buffer tree 75 um wide with 48 fF of wire, read 353 ps at the slow corner
# there and 429 ps at sign-off. These procedures find such nets on the
# parasitics at hand (the global route's estimate or an extraction) and
# split them: the loads over the aim, read at every corner loaded, move to
# a new buffer placed at their centre. When every load is over the aim, or
# only one, the buffer stands half way between the driver and the loads'
# centre. The global route's stage reports with them (route_repair.tcl);
# the ECO splits with them (eco.tcl).
#
# Clock nets are counted by kind: sinks (registers' and gates' clock pins)
# and the tree's inner pins (buffer inputs); loads of the tree's own trunk,
# taps and root are left out. Clock copies are made in the database, and
# the resizer's insert_buffer stopped with EST-0104 (inconsistent
# parasitics state) after such edits inside an incremental global route,
# with or without a new estimate between, in trials on R22's global route.
#
# Needs clock_balance.tcl (sta_pin).

proc split_slew {iterm} {
  set slew [get_property [sta_pin $iterm] slew_max]
  if {$slew eq "" || [string match -nocase *inf* $slew]} { return 0 }
  return $slew
}

proc split_centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc split_is_clock {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK"
                                   || [[$iterm getMTerm] getName] eq "CLK")} { return 1 }
  }
  return 0
}

# A clock load is a sink (a register's or a gate's clock pin) or a pin inside
# the tree (a buffer's input); each kind has its own aim.
proc split_is_sink {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}
}

# Nets with a load over its aim: a list of {net driver_iterm over loads clock}
proc split_candidates {sink_aim tree_aim signal_aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set clock [split_is_clock $net]
    set over {}
    foreach iterm $loads {
      if {!$clock} {
        set aim $signal_aim
      } elseif {[split_is_sink $iterm]} {
        set aim $sink_aim
      } else {
        set aim $tree_aim
      }
      if {[split_slew $iterm] > $aim} { lappend over $iterm }
    }
    if {![llength $over]} continue
    if {$clock} {
      # The tree's own structure is left alone
      set name [[$driver getInst] getName]
      if {[regexp {^clock_(gate_tap|tap|trunk|root)} $name]} continue
      if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    }
    lappend found [list $net $driver $over $loads $clock]
  }
  return $found
}

proc split_mean {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [split_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc split_signal_net {net driver over loads index} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [split_mean $over] x y
  if {[llength $over] == [llength $loads] || [llength $over] == 1} {
    lassign [split_centre $driver] driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  insert_buffer -buffer_cell $::env(TCC_ROUTE_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $over {sta_pin $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name route_split_$index -net_name route_split_net_$index
  return [llength $over]
}

# Loads over the aims, for the stage's log
proc split_report {label sink_aim tree_aim signal_aim} {
  set counts {sink 0 tree 0 signal 0}
  set worst {sink 0 tree 0 signal 0}
  foreach entry [split_candidates $sink_aim $tree_aim $signal_aim] {
    lassign $entry net driver over loads clock
    foreach iterm $over {
      set kind [expr {!$clock ? "signal" : ([split_is_sink $iterm] ? "sink" : "tree")}]
      dict incr counts $kind
      set slew [split_slew $iterm]
      if {$slew > [dict get $worst $kind]} { dict set worst $kind $slew }
    }
  }
  puts [format "Slew split, %s: %d clock sinks over %.0f ps (worst %.1f), %d tree pins over %.0f ps (worst %.1f), %d signal loads over %.0f ps (worst %.1f)" \
    $label [dict get $counts sink] $sink_aim [dict get $worst sink] [dict get $counts tree] $tree_aim [dict get $worst tree] \
    [dict get $counts signal] $signal_aim [dict get $worst signal]]
}
