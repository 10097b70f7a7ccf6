# CLOCK CLUSTER
# The core clock multiplexer, the root buffer, the divider and the four
# regional gates with their enable flops are fixed in a few rows beside the
# keep-out, next to the core_clk pin, before global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instance names carry escaped hierarchy separators in the database. The
# flow sources this file inside a procedure, so shared names are global.
set ::tcc_instances {}
foreach inst [$block getInsts] {
  dict set ::tcc_instances [string map {\\ {}} [$inst getName]] $inst
}

proc cluster_inst {name} {
  if {![dict exists $::tcc_instances $name]} {
    utl::error FLW 920 "Clock cluster: no instance $name"
  }
  return [dict get $::tcc_instances $name]
}

set gates {}
foreach region {align build ring ctrl} {
  lappend gates [cluster_inst u_clocking/u_gate_$region/u_icg]
}
set core_mux [cluster_inst u_clocking/u_core_mux/u_mux]
set select_inverter [cluster_inst u_clocking/u_core_mux/u_sel_inv]
set divider ""
dict for {name inst} $::tcc_instances {
  if {[string match u_clocking/cfg_divider_q* $name]} { set divider $inst }
}
if {$divider eq ""} {
  utl::error FLW 921 "Clock cluster: no divider flop"
}

# Synthesis can merge two enable flops with equal inputs, so the enable
# flops are found as the drivers of the gate enables. The kit's flops have
# only an inverted output, so an inverter can stand between.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set enable_cells {}
foreach gate $gates {
  set driver [net_driver [[$gate findITerm ENA] getNet]]
  while {$driver ne "" && [$driver findITerm CLK] eq "NULL" && [$driver findITerm A] ne "NULL"
         && [llength [$driver getITerms]] <= 4} {
    lappend enable_cells $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
    utl::error FLW 922 "Clock cluster: the enable of [$gate getName] has no flop driver"
  }
  lappend enable_cells $driver
}
# Sorted by name: a handle's text is its address, which differs from run
# to run, and a clean checkout of commit fc4009a placed the cluster in
# another order than R29 did from the same inputs
set enable_cells [lmap name [lsort -unique [lmap inst $enable_cells { $inst getName }]] { $block findInst $name }]

# The multiplexer and the gates take the kit's fastest threshold voltage,
# since each picosecond there adds to every insertion delay.
foreach inst [concat [list $core_mux] $gates] {
  set master_name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$::env(TCC_CLOCK_CLUSTER_VT)]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# ROOT BUFFER
# The root buffer is kept through placement, where unmarked buffers are
# removed before timing-driven placement.
set root_net [[$core_mux findITerm Y] getNet]
set root_buffer [$block findInst clock_root_buffer]
if {$root_buffer eq "NULL"} {
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TCC_CLOCK_ROOT_BUFFER)] clock_root_buffer]
  set mux_net [odb::dbNet_create $block clock_root_mux]
  [$core_mux findITerm Y] disconnect
  [$core_mux findITerm Y] connect $mux_net
  [$root_buffer findITerm A] connect $mux_net
  [$root_buffer findITerm Y] connect $root_net
  global_connect
}
set_dont_touch [get_cells clock_root_buffer]

# PLACEMENT
# Cells go west to east along the rows above the south edge, starting at the
# keep-out's east edge, and skip taps, macros and the keep-out.
set core [$block getCoreArea]
set start_x ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin]} { set start_x [$box xMax] }
}
if {$start_x eq ""} {
  utl::error FLW 924 "Clock cluster: no keep-out on the south edge"
}
set cluster_width [expr {round($::env(TCC_CLOCK_CLUSTER_WIDTH) * $dbu)}]

set ::tcc_obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend ::tcc_obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] { lappend ::tcc_obstacles [$blockage getBBox] }

proc overlaps {x0 y0 x1 y1} {
  foreach box $::tcc_obstacles {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
  }
  return 0
}

set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $start_x || [$box xMin] > $start_x + $cluster_width} continue
  list [$box yMin] $row
}]]

set members [concat [list $core_mux $select_inverter $root_buffer] $gates $enable_cells [list $divider]]
set row_index 0
set cursor ""
foreach inst $members {
  set width [[$inst getMaster] getWidth]
  while 1 {
    if {$row_index >= [llength $rows]} {
      utl::error FLW 923 "Clock cluster: no room for [$inst getName]"
    }
    lassign [lindex $rows $row_index] row_y row
    set site_width [[$row getSite] getWidth]
    set row_x0 [[$row getBBox] xMin]
    if {$cursor eq ""} {
      set cursor [expr {$row_x0 + int(ceil(double($start_x - $row_x0) / $site_width)) * $site_width}]
    }
    set height [[$row getSite] getHeight]
    if {$cursor + $width > $start_x + $cluster_width || $cursor + $width > [[$row getBBox] xMax]} {
      incr row_index
      set cursor ""
      continue
    }
    if {[overlaps $cursor $row_y [expr {$cursor + $width}] [expr {$row_y + $height}]]} {
      incr cursor $site_width
      continue
    }
    break
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor $row_y
  $inst setPlacementStatus FIRM
  lappend ::tcc_obstacles [$inst getBBox]
  incr cursor [expr {$width + $site_width}]
  puts [format "Clock cluster: %-48s %8.3f %8.3f" [$inst getName] [expr {double($cursor - $width - $site_width) / $dbu}] [expr {double($row_y) / $dbu}]]
}
