# CLOCK WIRES
# The platform estimates clock wires at a thin layer's resistance. The
# trunks and trees are estimated on the layer that they are meant to take.
set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER)

# The flow sources this file inside a procedure, so shared names are global
set block [ord::get_db_block]
set ::tcc_dbu [$block getDbUnitsPerMicron]

set ::tcc_instances {}
foreach inst [$block getInsts] {
  dict set ::tcc_instances [string map {\\ {}} [$inst getName]] $inst
}

proc trunk_inst {name} {
  if {![dict exists $::tcc_instances $name]} {
    utl::error FLW 930 "Clock trunk: no instance $name"
  }
  return [dict get $::tcc_instances $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Database names carry escapes that STA patterns would read as wildcards
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer appends a number to the names that it is given, so the
# buffer and its net are renamed to keep the trunk readable in reports.
proc clock_buffer {cell net loads location name} {
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] -location $location -buffer_name $name -net_name $name]]
  $inst rename $name
  # A netlist can't give a cell and a wire one name
  [[$inst findITerm Y] getNet] rename ${name}_net
  return $inst
}

# SRAM CLOCK PINS
# The tree builder puts the macros on a tree of their own, which clocks them
# well ahead of their flops. Their clock pins leave the tree until it is
# built, and then join the nearest leaf buffer of the register tree.
set ::tcc_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend ::tcc_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock trunk: [llength $::tcc_sram_clocks] macro clock pins set aside"

# SMALL CLOCK GATES
# The clock gates that synthesis inserted for enabled registers leave their
# roots. The tree builder would put them on a tree of its own beside the
# registers, deeper than the register tree, so that the registers behind a
# gate came 50 to 100 ps late. Each region gets a gate tap beside its
# register tap instead, which drives the gates through one level of buffers.
set root_buffer [trunk_inst clock_root_buffer]
set root_net [[$root_buffer findITerm Y] getNet]
set source_nets [list [$root_net getName]]
foreach name {u_clocking/u_gate_align/u_icg u_clocking/u_gate_build/u_icg u_clocking/u_gate_ring/u_icg
              u_clocking/u_gate_ctrl/u_icg u_clocking/u_cfg_mux/u_mux u_clocking/u_daq_mux/u_mux} {
  set inst [trunk_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend source_nets [[$iterm getNet] getName] }
  }
}
set ::tcc_gate_clocks {}
set kept 0
dict for {name inst} $::tcc_instances {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocking/u_gate_* $name]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $source_nets} {
    incr kept
    continue
  }
  lappend ::tcc_gate_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
  $inst swapMaster [[ord::get_db] findMaster $::env(TCC_CLOCK_GATE_CELL)]
}
puts "Clock trunk: [llength $::tcc_gate_clocks] small clock gates set aside, $kept left on their nets"

# TAPS
# The sinks of a net are shared among its taps by nearest tap, and each tap
# moves to the centre of its sinks, a few rounds from the planned anchors.
proc share_sinks {sinks anchors} {
  set taps $anchors
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat [llength $taps] {}]
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      set best 0
      set best_distance ""
      set index 0
      foreach tap $taps {
        set distance [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
    set moved {}
    foreach group $groups tap $taps {
      if {$group eq ""} { lappend moved $tap; continue }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set taps $moved
  }
  return [lmap group $groups tap $taps {expr {$group eq "" ? [continue] : [list $tap $group]}}]
}

# The number of repeater locations on a path that fall on a macro or the keep-out
set ::tcc_obstacles [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::tcc_obstacles [$inst getBBox] }
}

proc blocked_points {points} {
  set count 0
  foreach point $points {
    lassign $point x y
    foreach box $::tcc_obstacles {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr count }
    }
  }
  return $count
}

# The first repeater sits beside the driver, so that the gate drives no long
# wire. The others are evenly spaced along an L from the start to the end,
# upright leg first or level leg first, whichever keeps more of them clear
# of the macros.
proc repeater_points {start end spacing} {
  lassign $start x0 y0
  lassign $end x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
  set best ""
  foreach upright_first {1 0} {
    set points [list $start]
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {double($length) * $k / ($count + 1)}]
      if {$upright_first} {
        set first [expr {abs($y1 - $y0)}]
        if {$along <= $first} {
          lappend points [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $along)}]]
        } else {
          lappend points [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($along - $first))}] $y1]
        }
      } else {
        set first [expr {abs($x1 - $x0)}]
        if {$along <= $first} {
          lappend points [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $along)}] $y0]
        } else {
          lappend points [list $x1 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($along - $first))}]]
        }
      }
    }
    set blocked [blocked_points $points]
    if {$best eq "" || $blocked < [lindex $best 0]} { set best [list $blocked $points] }
  }
  return [lindex $best 1]
}

proc microns_xy {point} {
  return [list [expr {double([lindex $point 0]) / $::tcc_dbu}] [expr {double([lindex $point 1]) / $::tcc_dbu}]]
}

# A tap buffer at the centre of each group of sinks, fed from the source net
# through a chain of repeaters that runs back to the driver.
set ::tcc_tap_nets {}
proc core_point {fraction_x fraction_y} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {round([$core xMin] + $fraction_x * [$core dx])}] [expr {round([$core yMin] + $fraction_y * [$core dy])}]]
}

proc build_trunk {name source_net anchors gates} {
  set block [ord::get_db_block]
  set anchors [lmap anchor $anchors {core_point {*}$anchor}]
  set driver ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set start [center $driver]
  set sinks [loads $source_net]
  set entries [share_sinks $sinks $anchors]
  set gate_groups [lrepeat [llength $entries] {}]
  foreach gate $gates {
    lassign [center $gate] x y
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      lassign [lindex $entry 0] tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset gate_groups $best [concat [lindex $gate_groups $best] [list $gate]]
  }
  set index 0
  foreach entry $entries gate_group $gate_groups {
    lassign $entry tap group
    set tap_inst [clock_buffer $::env(TCC_CLOCK_TAP_BUFFER) $source_net $group [microns_xy $tap] clock_tap_${name}_$index]
    lappend ::tcc_tap_nets [[[$tap_inst findITerm Y] getNet] getName]

    set spacing [expr {round($::env(TCC_TRUNK_SPACING) * $::tcc_dbu)}]
    set points [repeater_points $start $tap $spacing]
    set load $tap_inst
    set stage [llength $points]
    foreach point [lreverse $points] {
      set load [clock_buffer $::env(TCC_CLOCK_TRUNK_BUFFER) [[$load findITerm A] getNet] [list [$load findITerm A]] \
        [microns_xy $point] clock_trunk_${name}_${index}_$stage]
      incr stage -1
    }
    puts [format "Clock trunk: %-8s tap %d at %7.2f %7.2f with %4d sinks and %d repeaters" \
      $name $index {*}[microns_xy $tap] [llength $group] [llength $points]]
    gate_tap ${name}_$index [[$tap_inst findITerm A] getNet] $gate_group
    incr index
  }
}

# A tap for the small gates of a region, driven from the same net as the
# register tap and placed at the centre of its gates
set ::tcc_gate_tap_nets {}
proc gate_tap {name net gates} {
  if {$gates eq ""} return
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach gate $gates {
    lassign [center $gate] x y
    incr sum_x $x
    incr sum_y $y
    set clock [$gate findITerm CLK]
    $clock connect $net
    lappend pins $clock
  }
  set point [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
  set inst [clock_buffer $::env(TCC_CLOCK_TAP_BUFFER) $net $pins [microns_xy $point] clock_gate_tap_$name]
  set tap_net [[$inst findITerm Y] getNet]
  lappend ::tcc_gate_tap_nets [$tap_net getName]

  # One level of buffers, each at the centre of a cluster of gates
  set groups [bisect $pins $::env(TCC_CLOCK_GATE_FANOUT)]
  set leaves {}
  if {[llength $groups] > 1} {
    set index 0
    foreach members $groups {
      set leaf [clock_buffer $::env(TCC_CLOCK_GATE_BUFFER) $tap_net $members [microns_xy [centre_of $members]] clock_gate_leaf_${name}_$index]
      lappend leaves [$leaf findITerm A]
      incr index
    }
  }

  # With many leaf buffers the tap's own net grew long enough to cost 40 ps
  # of wire, so a level of branch buffers goes between them.
  set branches [bisect $leaves $::env(TCC_CLOCK_GATE_FANOUT)]
  if {[llength $branches] > 1} {
    set index 0
    foreach members $branches {
      clock_buffer $::env(TCC_CLOCK_GATE_BUFFER) $tap_net $members [microns_xy [centre_of $members]] clock_gate_branch_${name}_$index
      incr index
    }
  }
  puts [format "Clock trunk: %-8s gate tap at %7.2f %7.2f with %4d gates and %d buffers" \
    $name {*}[microns_xy $point] [llength $gates] [expr {[llength $groups] > 1 ? [llength $groups] : 0}]]
}

# Sinks split in halves across their longer side until each part holds at
# most size of them, so that the parts are even
proc bisect {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set points [lmap iterm $sinks { concat [list $iterm] [center [$iterm getInst]] }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $size] [bisect [lrange $sorted $half end] $size]]
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc source_gates {net} {
  set gates {}
  foreach entry $::tcc_gate_clocks {
    if {[lindex $entry 1] eq [$net getName]} { lappend gates [[ord::get_db_block] findInst [lindex $entry 0]] }
  }
  return $gates
}

# GATED GROUPS
# A small gate whose registers are many or spread out is cloned, one clone
# for each cluster of registers, placed at the cluster's centre. Each clone
# then drives its registers directly, so it sees the clock only its own
# delay ahead of them and can hang on the tree one level above the leaves.
set group_size $::env(TCC_CLOCK_GATE_GROUP)
set clones 0
set gate_index 0
foreach entry $::tcc_gate_clocks {
  incr gate_index
  set gate [$block findInst [lindex $entry 0]]
  set source [lindex $entry 1]
  set sinks [loads [[$gate findITerm GCLK] getNet]]
  set index 0
  foreach members [bisect $sinks $group_size] {
    lassign [centre_of $members] x y
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {$index == 0} {
      set clone $gate
    } else {
      set name clock_gate_${gate_index}_$index
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block ${name}_net]
      [$clone findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      lappend ::tcc_gate_clocks [list $name $source]
      incr clones
    }
    $clone setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock trunk: $clones clones of the small clock gates"

# REGIONAL TRUNKS
# Anchors are fractions of the core's width and height. Alignment feeds the
# west and east macro columns, builders run up the centre to the output
# registers on the north edge, ring takes the north band, and control stays
# south.
unset_dont_touch [get_cells clock_root_buffer]
set gate_anchors {
  align {{0.12 0.3} {0.12 0.7} {0.88 0.3} {0.88 0.7}}
  build {{0.5 0.5} {0.5 0.9}}
  ring  {{0.3 0.9} {0.7 0.9}}
  ctrl  {{0.4 0.2}}
}
set gate_nets {}
dict for {region anchors} $gate_anchors {
  set gate [trunk_inst u_clocking/u_gate_$region/u_icg]
  set net [[$gate findITerm GCLK] getNet]
  dict set gate_nets $region $net
  build_trunk $region $net $anchors [source_gates $net]
}

# UNGATED ROOT
# The gates, their enable flops and the divider stay on the root buffer's
# own net. Every other sink of the root hangs on one tap of its own.
set cluster {}
dict for {name inst} $::tcc_instances {
  if {[$inst getPlacementStatus] eq "FIRM"} { lappend cluster $inst }
}
set ungated {}
foreach iterm [loads $root_net] {
  if {[$iterm getInst] ni $cluster} { lappend ungated $iterm }
}
if {$ungated ne ""} {
  set root_sinks [llength $ungated]
  set tap [core_point 0.5 0.2]
  lassign [lindex [share_sinks $ungated [list $tap]] 0] tap group
  set tap_inst [clock_buffer $::env(TCC_CLOCK_TAP_BUFFER) $root_net $group [microns_xy $tap] clock_tap_root_0]
  lappend ::tcc_tap_nets [[[$tap_inst findITerm Y] getNet] getName]
  puts [format "Clock trunk: root     tap 0 at %7.2f %7.2f with %4d sinks" {*}[microns_xy $tap] $root_sinks]
}
gate_tap root_0 $root_net [source_gates $root_net]

# CONFIGURATION ROOT
# The divider reaches the configuration multiplexer through an inverter that
# placement put beside the divider at the smallest size, so it drove some
# 60 um of wire with a slew of 170 ps and cost 170 ps of cfg_clk insertion.
# The inverter takes a strong size, and the divider, the inverter and the
# multiplexer the kit's fastest threshold voltage.
set divider ""
dict for {name inst} $::tcc_instances {
  if {[string match u_clocking/cfg_divider_q* $name]} { set divider $inst }
}
set cfg_mux [trunk_inst u_clocking/u_cfg_mux/u_mux]
set cfg_input [[$cfg_mux findITerm A1] getNet]
foreach iterm [$divider getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [loads [$iterm getNet]] {
    set inst [$load getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq $cfg_input} {
      $inst swapMaster [[ord::get_db] findMaster $::env(TCC_CLOCK_DIVIDER_INVERTER)]
    }
  }
}
foreach inst [list $divider $cfg_mux] {
  set master_name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# The forwarded clock's port buffer would stand as a macro sink of its own
# and add a level to the configuration tree. It leaves the tree's root and
# joins a leaf after the tree is built.
set ::tcc_forwarded_clock ""
foreach load [loads [[$cfg_mux findITerm Y] getNet]] {
  set inst [$load getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getBTerms] ne ""} {
      set ::tcc_forwarded_clock [$inst getName]
      $load disconnect
    }
  }
}

# A divided or DAQ root with small gates gets a register tap and a gate tap
# beside its multiplexer, like a region. Without gates the tree builder
# takes the multiplexer's net as it is.
set mux_nets {}
foreach {name mux} {cfg u_clocking/u_cfg_mux/u_mux daq u_clocking/u_daq_mux/u_mux} {
  set net [[[trunk_inst $mux] findITerm Y] getNet]
  set gates [source_gates $net]
  if {$gates eq ""} {
    lappend mux_nets [$net getName]
    continue
  }
  set sinks [loads $net]
  lassign [lindex [share_sinks $sinks [list [center [lindex $sinks 0 0]]]] 0] tap group
  set tap_inst [clock_buffer $::env(TCC_CLOCK_TAP_BUFFER) $net $group [microns_xy $tap] clock_tap_${name}_0]
  lappend ::tcc_tap_nets [[[$tap_inst findITerm Y] getNet] getName]
  puts [format "Clock trunk: %-8s tap 0 at %7.2f %7.2f with %4d sinks" $name {*}[microns_xy $tap] [llength $group]]
  gate_tap ${name}_0 $net $gates
}

# TREE NETS
# With a list of nets the tree builder builds only below them: the register
# taps, and the roots that have no taps. The gate taps are built above.
set tree_nets [concat $::tcc_tap_nets $mux_nets]
puts "Clock trunk: [llength $tree_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [join $tree_nets " "]]
