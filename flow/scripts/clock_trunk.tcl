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

proc build_trunk {name source_net anchors} {
  set block [ord::get_db_block]
  set anchors [lmap anchor $anchors {core_point {*}$anchor}]
  set driver ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set start [center $driver]
  set sinks [loads $source_net]
  set index 0
  foreach entry [share_sinks $sinks $anchors] {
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
    incr index
  }
}

# REGIONAL TRUNKS
# Anchors are fractions of the core's width and height. Alignment feeds the
# west and east macro columns, builders run up the centre to the output
# registers on the north edge, ring takes the north band, and control stays
# south.
set root_buffer [trunk_inst clock_root_buffer]
unset_dont_touch [get_cells clock_root_buffer]
set root_net [[$root_buffer findITerm Y] getNet]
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
  build_trunk $region $net $anchors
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

# TREE NETS
# With a list of nets the tree builder builds only below them. The list holds
# the taps, every net behind a clock gate other than the four regional ones,
# and the configuration and DAQ roots.
set tree_nets $::tcc_tap_nets
set regional [lmap region [dict keys $gate_anchors] {trunk_inst u_clocking/u_gate_$region/u_icg}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $regional} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend tree_nets [$net getName] }
}
foreach mux {u_clocking/u_cfg_mux/u_mux u_clocking/u_daq_mux/u_mux} {
  lappend tree_nets [[[[trunk_inst $mux] findITerm Y] getNet] getName]
}
puts "Clock trunk: [llength $tree_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [join $tree_nets " "]]
