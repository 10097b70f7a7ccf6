set block [ord::get_db_block]
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl

# LEAF BRANCHES
# A macro clock pin or the forwarded clock's port buffer hung on a leaf net
# made that net's registers some 40 ps late, through its load and a long
# wire. Each gets a leaf buffer of its own instead, a copy of the leaf
# buffer nearest to it, fed from that buffer's input net and placed at the
# pin, so that it sees the clock with the registers.
proc leaf_branch {source pin_x pin_y name} {
  set block [ord::get_db_block]
  set best ""
  set best_distance ""
  foreach sink [tree_sinks $source 0] {
    set master [[$sink getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} continue
    set driver [driver_of_net [$sink getNet]]
    if {$driver eq "" || ![is_buffer $driver]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No leaf clock buffer below [$source getName] for $name"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  return $net
}

# LEAF SIZE
# Leaf buffers of the size the tree builder picks for 20 sinks gave 110 ps
# of clock-pin slew at the typical corner once routed (R15), against 60.
# Every leaf takes the stronger size before the tree is balanced.
set leaf_master [[ord::get_db] findMaster $::env(TCC_CLOCK_LEAF_BUFFER)]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] eq [$leaf_master getName]} continue
  $inst swapMaster $leaf_master
  incr resized
}
puts "Clock repair: $resized leaf buffers to [$leaf_master getName]"

set index 0
foreach entry $::tcc_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm connect [leaf_branch [$block findNet $net_name] $pin_x $pin_y clock_macro_$index]
  incr index
}
puts "Clock repair: [llength $::tcc_sram_clocks] macro clock pins on leaf buffers of their own"

# FORWARDED CLOCK
# The AXI ports count from cfg_clk_out, so the port's buffer sees the clock
# when the registers do. Hung on the tree's root it saw the clock some
# 290 ps early, which broke hold on every AXI input.
set port [$block findBTerm cfg_clk_out]
set port_driver [driver_of_net [$port getNet]]
if {$port_driver eq "" || ![is_buffer $port_driver]} {
  utl::error FLW 941 "cfg_clk_out has no port buffer"
}
set cfg_root ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_clocking/u_cfg_mux/u_mux"} { set cfg_root [output_net $inst] }
}
set moved [$port_driver findITerm A]
lassign [$port_driver getLocation] port_x port_y
$moved disconnect
$moved connect [leaf_branch $cfg_root $port_x $port_y clock_forwarded]
global_connect
puts "Clock repair: cfg_clk_out on a leaf buffer of its own"

# LEAF SPLIT
# R17's 15 clock pins over the slew limit (60 ps at TT, up to 117 ps) all
# hung on leaf nets whose sinks spread over a bounding box of more than
# 60 um half-perimeter: leaf buffers of 20 registers, gate leaf buffers
# feeding cloned gates, cloned gates, and the root's own leaf. Every leaf
# net so spread is split in two: a copy of its driver, on the same input
# net, takes the half of the sinks on one side of the longer axis and
# stands at their centre, before the tree is balanced. Of R17's leaf nets,
# 20 are over the span and every net with a pin over 55 ps is among them.
#
# MACRO SPLIT
# A leaf net whose sinks stand on both sides of a macro is split at the
# macro as well, however small its span: the sinks on the far side of the
# macro from the driver take the copy. The clock keeps to M4 and above, and
# over a macro's M1 to M4 obstruction the router laid such a net about
# twice as long as in the run before: in R22 a leaf of 10 registers of
# 44 um half-perimeter, three of them west of an energy SRAM and seven
# east of it, read 23.0 fF and 4.8 kohm and 117.6 ps of clock-pin slew at
# TT (limit 60), against 11.7 fF, 2.6 kohm and 58.0 ps in R19b. A macro
# lies between two sinks when both stand within its extent on one axis
# and on either side of it on the other.
set ::tcc_macro_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
proc macro_cut {points} {
  foreach box $::tcc_macro_boxes {
    foreach {axis low high across_low across_high} [list 1 [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
                                                        2 [$box yMin] [$box yMax] [$box xMin] [$box xMax]] {
      set before 0
      set after 0
      foreach point $points {
        set along [lindex $point $axis]
        set across [lindex $point [expr {3 - $axis}]]
        if {$across < $across_low || $across > $across_high} continue
        if {$along <= $low} { incr before }
        if {$along >= $high} { incr after }
      }
      if {$before && $after} { return [list $axis [expr {($low + $high) / 2}]] }
    }
  }
  return ""
}
proc clock_pin {iterm} {
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"}
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set span_limit [expr {round($::env(TCC_CLOCK_SPLIT_SPAN) * [$block getDbUnitsPerMicron])}]
# A net split at a macro may still spread over the span, and a half may
# still reach across a macro, so the search runs again over the new nets
# until none is left, at most TCC_CLOCK_SPLIT_PASSES times.
set split_index 0
for {set pass 1} {$pass <= $::env(TCC_CLOCK_SPLIT_PASSES)} {incr pass} {
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set sinks {}
    set leaf 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[clock_pin $iterm]} {
        incr registers
      } elseif {![regexp {^(clock_macro_[0-9]+|clock_forwarded|clkload[0-9]+)$} [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lappend sinks $iterm
    }
    # A leaf net drives clock pins, and may drive the branch buffers of a
    # macro or of the forwarded clock and the tree builder's dummy loads; a net that drives taps or trunk
    # repeaters, such as the root, is not a leaf (a split root added a level
    # to the whole tree, and 21 ps to its target, in a trial on R17's
    # placement)
    if {!$leaf || !$registers || $driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
    if {![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    # A tap's own net is no leaf: the gates on a copy of a gate tap escape the
    # gate balancing below, which left cfg_clk's gated registers 95 ps early
    # and its skew at 121.3 ps in R19
    if {[regexp {^clock_(gate_tap|tap|trunk|root)} [[$driver getInst] getName]]} continue
    set points [lmap iterm $sinks { concat [list $iterm] [inst_centre [$iterm getInst]] }]
    set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set cut [macro_cut $points]
    if {$width + $height <= $span_limit && $cut eq ""} continue
    lappend split_nets [list $net $driver $points [expr {$width >= $height ? 1 : 2}] \
      [expr {double($width + $height) / [$block getDbUnitsPerMicron]}] $cut]
  }
  if {![llength $split_nets]} break
  foreach entry $split_nets {
    lassign $entry net driver points axis span cut
    set source [$driver getInst]
    set master [$source getMaster]
    if {$cut ne ""} {
      # The sinks beyond the macro from the driver move
      lassign $cut axis middle
      set driver_side [expr {[lindex [inst_centre $source] [expr {$axis - 1}]] < $middle}]
      set far [lmap point $points {
        expr {([lindex $point $axis] < $middle) != $driver_side ? $point : [continue]}
      }]
      if {![llength $far] || [llength $far] == [llength $points]} {
        # A driver over the macro itself: the smaller side moves
        set low [lmap point $points { expr {[lindex $point $axis] < $middle ? $point : [continue]} }]
        set high [lmap point $points { expr {[lindex $point $axis] >= $middle ? $point : [continue]} }]
        set far [expr {[llength $low] <= [llength $high] ? $low : $high}]
      }
    } else {
      set ordered [lsort -integer -index $axis $points]
      set half [expr {[llength $ordered] / 2}]
      set near [lrange $ordered 0 [expr {$half - 1}]]
      set far [lrange $ordered $half end]
      # The half whose centre lies farther from the driver moves
      set driver_at [lindex [inst_centre $source] [expr {$axis - 1}]]
      set near_mean [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point $axis }]] / double([llength $near])}]
      set far_mean [expr {[tcl::mathop::+ {*}[lmap point $far { lindex $point $axis }]] / double([llength $far])}]
      if {abs($near_mean - $driver_at) > abs($far_mean - $driver_at)} { set far $near }
    }
    incr split_index
    set name clock_split_$split_index
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach point $far {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $far]
    $copy setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "Clock repair: %-44s %2d sinks over %6.1f um, %2d to %s%s" [$net getName] [llength $points] $span $count $name \
      [expr {$cut ne "" ? " (across a macro)" : ""}]]
  }
}
global_connect
puts "Clock repair: $split_index leaf nets split"

set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set taps [lmap name $::tcc_tap_nets {driver_of_net [$block findNet $name]}]
set gate_taps [lmap name $::tcc_gate_tap_nets {driver_of_net [$block findNet $name]}]
set groups [clock_groups $taps $gate_taps]
set targets [clock_targets $groups]
set inserted [balance_groups $groups $targets]
puts "Clock balance: $inserted delay buffers ahead of the taps"

# GATES
# The gates below a gate tap come out of the tree some tens of picoseconds
# apart. The early ones get delay buffers ahead of their clock pins, and the
# late ones move up one level first.
set inserted 0
set gates 0
set moved 0
foreach name $::tcc_gate_tap_nets {
  set domain [tap_domain $name]
  set pending [list [$block findNet $name]]
  while {$pending ne ""} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        if {[output_net $inst] ne "NULL"} { lappend pending [output_net $inst] }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        set leaves [leaves_below [output_net $inst]]
        set target [dict get $targets $domain]
        set driver [driver_of_net $net]
        # A gate moves up only where the net above keeps its fanout, since
        # in R15 one branch took 88 moved gates and came 30 ps late itself.
        if {[mean_arrival $leaves] - $target > $::env(TCC_CLOCK_BALANCE_STEP) / 2.0 && [is_buffer $driver]
            && [llength [[[$driver findITerm A] getNet] getITerms]] <= $::env(TCC_CLOCK_GATE_FANOUT)} {
          $iterm disconnect
          $iterm connect [[$driver findITerm A] getNet]
          incr moved
        }
        incr inserted [delay_group [$iterm getNet] [list $iterm] $leaves $target]
      }
    }
  }
}
puts "Clock balance: $inserted delay buffers ahead of $gates small gates, $moved gates moved up"

dict for {domain target} $targets {
  set early ""
  set late ""
  foreach group $groups {
    lassign $group group_domain name net pins leaves
    if {$group_domain ne $domain} continue
    foreach iterm $leaves {
      set arrival [pin_arrival $iterm]
      if {$arrival eq ""} continue
      set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
      set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
    }
  }
  puts [format "Clock balance: %-8s target %6.1f, registers %6.1f to %6.1f" $domain $target $early $late]
}

# DESIGN REPAIR
# The cloned clock gates share their enable and scan_en nets, which
# reached 1,420 pins and 876 ps of slew in R15. They are buffered here,
# after cloning, with every other slew and capacitance miss.
repair_design_helper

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
# Hold repair may take the kit's delay cells, which the platform's filter
# of fractional-drive cells bars. The macro inputs need some 50 ps at every
# corner, and with buffers alone the repair ran into its buffer limit.
set delay_cells [get_lib_cells $::env(TCC_HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
# Hold repair stops with an error at its buffer limit (RSZ-0060). The
# buffers that it placed stay, and the flow goes on.
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
  puts "Clock repair: hold repair stopped: $message"
}
set_dont_use $delay_cells
unset_path_exceptions -hold -from $axi_ports
unset_path_exceptions -hold -to $axi_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "Clock repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
