# Clock-tree helpers of the ECO (eco_shift.tcl, eco.tcl); the tree balance
# needs clock_balance.tcl

# Clock pins of registers and macros below a cell of the tree (a
# multiplexer, a buffer), through buffers, inverters and clock gates. With
# a variable named, the clock gates passed are appended to it.
proc clocked_below {inst {gates_var ""}} {
  if {$gates_var ne ""} { upvar $gates_var gates }
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue $next
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          lappend queue $next
          if {$gates_var ne ""} { lappend gates $next }
        } elseif {$pin eq "CLK" || [[$load getMTerm] getSigType] eq "CLOCK"} {
          lappend found [sta::find_pin "[$next getName]/$pin"]
        }
      }
    }
  }
  return $found
}

# TREE BALANCE
# The tree step and the global route's stage balance the core_clk tap
# groups with delay buffers ahead of the taps, on placement and global-route
# estimates. Routed, the groups that those estimates made late keep their
# delay buffers: on R28 the west alignment tap's registers came at 379 to
# 434 ps behind two delay buffers, against 312 to 398 ps for the rest. On
# the routed extraction, the latest group gives up the delay buffer next to
# its tap, one at a time, while its earliest sink stays at or after the
# earliest sink of the domain, so that skew can only fall.

# {tap sinks chain} of each core_clk tap: the clock pins below it and the
# delay buffers ahead of it that drive one load each, nearest first
proc tree_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(gate_)?tap_([a-z]+)_[0-9]+$} [$inst getName] -> gate region] || $region in {cfg daq}} continue
    set chain {}
    set iterm [$inst findITerm A]
    while {1} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
      set driver [driver_of_net $net]
      if {$driver eq "" || ![string match clock_delay* [$driver getName]] || ![is_buffer $driver]} break
      lappend chain $driver
      set iterm [$driver findITerm A]
    }
    lappend groups [list $inst [clocked_below $inst] $chain]
  }
  return $groups
}

proc arrival_range {pins} {
  set times [lmap pin $pins {
    set time [get_property $pin arrival_max_rise]
    expr {$time eq "" || [string match -nocase *inf* $time] ? [continue] : $time}
  }]
  if {![llength $times]} { return "" }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc tree_group_lines {prefix groups} {
  foreach group $groups {
    lassign $group tap sinks chain
    set range [arrival_range $sinks]
    if {$range eq ""} continue
    puts [format "%s: tree group %-24s %5d sinks, %6.1f to %6.1f ps, mean %6.1f ps, %d delay buffers" $prefix [$tap getName] \
      [llength $sinks] [lindex $range 0] [lindex $range 2] [lindex $range 1] [llength $chain]]
  }
}

# The delay buffers to take out, in order, as timed now; returns them with
# each tap's predicted shift (ps) and the domain's predicted latest sink
proc tree_balance_plan {groups} {
  set state {}
  set floor ""
  foreach group $groups {
    lassign $group tap sinks chain
    set range [arrival_range $sinks]
    if {$range eq ""} continue
    set delays [lmap buffer $chain {
      expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}
    }]
    dict set state [$tap getName] [list [lindex $range 0] [lindex $range 2] $chain $delays]
    if {$floor eq "" || [lindex $range 0] < $floor} { set floor [lindex $range 0] }
  }
  set plan {}
  set shifts {}
  while {[dict size $state]} {
    set latest ""
    dict for {name entry} $state {
      if {$latest eq "" || [lindex $entry 1] > [lindex [dict get $state $latest] 1]} { set latest $name }
    }
    lassign [dict get $state $latest] earliest last chain delays
    if {![llength $chain]} {
      puts [format "ECO: tree balance stops at %s, %.1f ps, which has no delay buffer left" $latest $last]
      break
    }
    set delay [lindex $delays 0]
    if {$earliest - $delay < $floor} {
      puts [format "ECO: tree balance stops at %s, %.1f ps, whose earliest sink would come before the domain's %.1f ps" $latest $last $floor]
      break
    }
    puts [format "ECO: tree balance, %s ahead of %s out, %.1f ps, its sinks %.1f to %.1f ps before" \
      [[lindex $chain 0] getName] $latest $delay $earliest $last]
    lappend plan [[lindex $chain 0] getName]
    if {![dict exists $shifts $latest]} { dict set shifts $latest 0.0 }
    dict set shifts $latest [expr {[dict get $shifts $latest] - $delay}]
    dict set state $latest [list [expr {$earliest - $delay}] [expr {$last - $delay}] [lrange $chain 1 end] [lrange $delays 1 end]]
  }
  set latest [tcl::mathfunc::max {*}[lmap {name entry} $state { lindex $entry 1 }]]
  list $plan $shifts $latest
}

# LEAF BALANCE
# Within a tap the tree builder's leaves spread by up to 75 ps (R28: the
# crossbar leaves of the second builder tap at 312 to 330 ps, its latest at
# 388 ps), and the earliest leaves set the skew once the latest tap has
# given up its delay buffers. A leaf buffer whose earliest sink comes more
# than the aim before the domain's predicted latest sink gets delay
# buffers ahead of it, one step each, as many as keep its latest sink at or
# before that predicted latest sink. Returns {leaf count} pairs.
proc tree_leaf_plan {groups shifts latest aim step most} {
  set plan {}
  foreach group $groups {
    lassign $group tap sinks chain
    set shift [expr {[dict exists $shifts [$tap getName]] ? [dict get $shifts [$tap getName]] : 0.0}]
    set pending [list [output_net $tap]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set loads {}
      set inner {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          lappend inner $inst
        } else {
          lappend loads $iterm
        }
      }
      foreach inst $inner {
        set out [output_net $inst]
        if {$out eq "NULL"} continue
        set below [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set leaf [expr {[regexp {^BUF} [[$inst getMaster] getName]] && [llength $below]}]
        foreach iterm $below {
          set master [[[$iterm getInst] getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} { set leaf 0 }
        }
        if {!$leaf} {
          lappend pending $out
          continue
        }
        set range [arrival_range [lmap iterm $below { sta_pin $iterm }]]
        if {$range eq ""} continue
        lassign $range first mean last
        set first [expr {$first + $shift}]
        set last [expr {$last + $shift}]
        if {$first >= $latest - $aim} continue
        set count [expr {min($most, int(floor(($latest - $last) / $step)), int(ceil(($latest - $aim - $first) / $step)))}]
        if {$count < 1} continue
        puts [format "ECO: leaf balance, %s (%s) sinks %.1f to %.1f ps, %d delay buffers ahead" [$inst getName] [$tap getName] $first $last $count]
        lappend plan [list [$inst getName] $count]
      }
    }
  }
  return $plan
}
