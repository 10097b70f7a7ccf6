# Run from the project root: openroad -no_init -exit scripts/check_floorplan.tcl
# TCC_CHECK_DB and TCC_CHECK_SYNTH_DB name other databases than the flow's own.

set results build/flow/results/asap7/tcc/base
set placed_db [expr {[info exists ::env(TCC_CHECK_DB)] ? $::env(TCC_CHECK_DB) : "$results/3_place.odb"}]
set synth_db [expr {[info exists ::env(TCC_CHECK_SYNTH_DB)] ? $::env(TCC_CHECK_SYNTH_DB) : "$results/1_synth.odb"}]
set tolerance 0.05
set misses 0

proc report {ok item detail} {
  global misses
  if {!$ok} { incr misses }
  puts [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Box of an instance or blockage in microns: x0 y0 x1 y1
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc checked {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "FAIL unreadable       $message"
    exit 1
  }
}

# TARGETS
# Specification, section Floorplan. Macro columns and orientations, ring
# pairs and pin sides are held to that section where they are checked.
set target_utilization 52.0     ;# percent of the core less the keep-out
set target_aspect 1.4
set target_keepout {30.0 25.0}
set target_edge_gap 15.0        ;# outer macro column to the core edge, at least
set target_column_gap 15.0      ;# channel between macro columns, at least
set target_pair_gap 20.0        ;# channel of a ring pair, about
set pair_tolerance 5.0

# Specification, section Design for test: 16 chains, with the two stages of
# every synchronizer and the clock divider left off them
set target_chains 16
set target_scan_exclude {*/u_stage0 */u_stage1 *cfg_divider_q*}

# Locked limits
checked {
  set top_layer [exec python3 -c {import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["routing"]["top_layer"])} \
    signoff/tcc.limits.toml]
}

# FLOW SETTINGS
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {TCC_UTILIZATION TCC_ASPECT_RATIO TCC_KEEPOUT_SIZE TCC_MACRO_EDGE_GAP TCC_MACRO_COLUMN_GAP
              TCC_RING_PAIR_GAP TCC_SCAN_EXCLUDE MAX_ROUTING_LAYER TCC_PIN_LAYERS} {
  if {![dict exists $settings $name]} {
    puts "FAIL settings         $name is not set in flow/config.mk"
    exit 1
  }
}

proc number {value} {
  return [string is double -strict $value]
}

set value [dict get $settings TCC_UTILIZATION]
report [expr {[number $value] && $value == $target_utilization}] TCC_UTILIZATION "$value, target $target_utilization"
set value [dict get $settings TCC_ASPECT_RATIO]
report [expr {[number $value] && $value == $target_aspect}] TCC_ASPECT_RATIO "$value, target $target_aspect"
set value [dict get $settings TCC_KEEPOUT_SIZE]
report [expr {[llength $value] == 2 && [number [lindex $value 0]] && [number [lindex $value 1]]
              && [lindex $value 0] == [lindex $target_keepout 0] && [lindex $value 1] == [lindex $target_keepout 1]}] \
  TCC_KEEPOUT_SIZE "$value, target [join $target_keepout { x }] um"
set value [dict get $settings TCC_MACRO_EDGE_GAP]
report [expr {[number $value] && $value >= $target_edge_gap}] TCC_MACRO_EDGE_GAP "$value, target at least $target_edge_gap um"
set value [dict get $settings TCC_MACRO_COLUMN_GAP]
report [expr {[number $value] && $value >= $target_column_gap}] TCC_MACRO_COLUMN_GAP "$value, target at least $target_column_gap um"
set value [dict get $settings TCC_RING_PAIR_GAP]
report [expr {[number $value] && abs($value - $target_pair_gap) <= $pair_tolerance}] TCC_RING_PAIR_GAP \
  "$value, target $target_pair_gap um +- $pair_tolerance"
set value [dict get $settings TCC_SCAN_EXCLUDE]
report [expr {[lsort -unique $value] eq [lsort -unique $target_scan_exclude]}] TCC_SCAN_EXCLUDE \
  "$value, target $target_scan_exclude"

# SYNTHESIZED AREA
checked {
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $synth_db
  set cell_area 0.0
  set macro_area 0.0
  set synth_block [[$synth getChip] getBlock]
  set synth_dbu [$synth_block getDbUnitsPerMicron]
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  odb::dbDatabase_destroy $synth
}

# PLACED DATABASE
checked {
  read_db $placed_db
  set block [ord::get_db_block]
  lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# KEEP-OUT
lassign $target_keepout keepout_width keepout_height
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
  if {abs($x1 - $x0 - $keepout_width) < $tolerance && abs($y1 - $y0 - $keepout_height) < $tolerance} {
    set keepout [list $x0 $y0 $x1 $y1]
  }
}
if {$keepout eq ""} {
  report 0 keep-out "no hard placement blockage of $keepout_width x $keepout_height um"
  lassign {0 0 0 0} keepout_x0 keepout_y0 keepout_x1 keepout_y1
} else {
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set centre_offset [expr {($keepout_x0 + $keepout_x1 - $core_x0 - $core_x1) / 2}]
  set inside {}
  foreach inst [$block getInsts] {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0} {
      lappend inside [$inst getName]
    }
  }
  report [expr {abs($centre_offset) < 0.1 && abs($keepout_y0 - $core_y0) < $tolerance && $inside eq ""}] keep-out \
    [format "%.1f x %.1f um at x %.3f to %.3f, %.3f um off centre, on the south edge, %d instances inside" \
      $keepout_width $keepout_height $keepout_x0 $keepout_x1 $centre_offset [llength $inside]]

  # M1 to M4 are blocked over the keep-out, and no signal wire runs there on them
  set blocked {}
  foreach obstruction [$block getObstructions] {
    lassign [box_of [$obstruction getBBox]] x0 y0 x1 y1
    if {$x0 <= $keepout_x0 + $tolerance && $x1 >= $keepout_x1 - $tolerance && $y1 >= $keepout_y1 - $tolerance} {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4} {expr {$layer in $blocked ? [continue] : $layer}}]
  set crossing 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2 M3 M4}} continue
        lassign [box_of $shape] x0 y0 x1 y1
        if {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1} { incr crossing }
      }
    }
  }
  report [expr {$missing eq "" && $crossing == 0}] keep-out_routing \
    [format "routing blocked over the keep-out on %s%s, %d signal wire segments inside" \
      [join $blocked " "] [expr {$missing eq "" ? "" : ", missing on [join $missing { }]"}] $crossing]
}

# UTILIZATION AND ASPECT
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_width * $keepout_height)}]
report [expr {abs($utilization - $target_utilization) <= 0.5}] utilization \
  [format "%.2f%% of the core less the keep-out at the floorplan (%.0f um2 cells, %.0f um2 macros), target %s%% +- 0.5" \
    $utilization $cell_area $macro_area $target_utilization]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - $target_aspect) <= 0.01}] aspect \
  [format "core %.3f x %.3f um, %.3f to 1, target %s +- 0.01" $core_width $core_height $aspect $target_aspect]

# FEED POINTS
# The bumps in flow/power/feeds.toml must be the array that make feeds
# derives from this die: 40 um pitch, 20 um pads inside the die, centred,
# VDD on the south-west bump and the nets alternating
checked {
  set feeds [open flow/power/feeds.toml]
  set bumps {}
  set net ""
  foreach line [split [read $feeds] "\n"] {
    regexp {^sources\.(\w+)} $line -> net
    if {[regexp {^\s*# bump at \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
      lappend bumps "$net $x $y"
    }
  }
  close $feeds
}
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set columns [expr {int(($die_width - 20.0) / 40.0) + 1}]
set rows [expr {int(($die_height - 20.0) / 40.0) + 1}]
set expected {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($die_width - ($columns - 1) * 40.0) / 2 + $column * 40.0}]
    set y [expr {($die_height - ($rows - 1) * 40.0) / 2 + $row * 40.0}]
    lappend expected [format "%s %.2f %.2f" [expr {($column + $row) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}
report [expr {[lsort $bumps] eq [lsort $expected]}] feeds \
  [format "%d bumps in flow/power/feeds.toml, %d x %d expected on the %.3f x %.3f um die" \
    [llength $bumps] $columns $rows $die_width $die_height]

# MACROS
# Energy columns face east, tag columns west, the map is flush south, and
# the ring pairs face each other along the north edge with their clock pins
# to the south (specification, sections Memories and Floorplan)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc of_master {name} {
  global macros
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $name ? $inst : [continue]}}]]
}

# The signal pins of every macro lie on its left edge in the LEF, so R0 and
# MX face west, MY and R180 face east.
proc pin_edge {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

proc columns {insts} {
  return [lsort -real -unique [lmap inst $insts {um [[$inst getBBox] xMin]}]]
}

set edge_gap $target_edge_gap
set column_gap $target_column_gap

set placement_ok 1
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    set placement_ok 0
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} { set placement_ok 0 }
  }
}
report [expr {$placement_ok && [llength $macros] == 21}] macros "[llength $macros] macros, fixed, inside the core, no overlap"

set energy [of_master fakeregfile_128x64]
set energy_columns [columns $energy]
set energy_width [um [[[lindex $energy 0] getMaster] getWidth]]
set energy_east [expr {[lindex $energy_columns end] + $energy_width}]
report [expr {[llength $energy] == 8 && [llength $energy_columns] == 2 && [lsort -unique [lmap inst $energy {$inst getOrient}]] eq "MY"
              && [lindex $energy_columns 0] - $core_x0 >= $edge_gap - $tolerance
              && [lindex $energy_columns 1] - [lindex $energy_columns 0] - $energy_width >= $column_gap - $tolerance}] energy \
  [format "%d macros in columns at x %s, orientation %s" [llength $energy] [join $energy_columns ", "] \
    [lsort -unique [lmap inst $energy {$inst getOrient}]]]

set tag [of_master fakeregfile_64x64]
set tag_columns [columns $tag]
set tag_width [um [[[lindex $tag 0] getMaster] getWidth]]
report [expr {[llength $tag] == 8 && [llength $tag_columns] == 2 && [lsort -unique [lmap inst $tag {$inst getOrient}]] eq "R0"
              && $core_x1 - [lindex $tag_columns 1] - $tag_width >= $edge_gap - $tolerance
              && [lindex $tag_columns 1] - [lindex $tag_columns 0] - $tag_width >= $column_gap - $tolerance}] tag \
  [format "%d macros in columns at x %s, orientation %s" [llength $tag] [join $tag_columns ", "] \
    [lsort -unique [lmap inst $tag {$inst getOrient}]]]

set map [of_master fakeram7_64x256]
lassign [box_of [[lindex $map 0] getBBox]] x0 y0 x1 y1
report [expr {[llength $map] == 1 && abs($y0 - $core_y0) < $tolerance && $x1 <= $keepout_x0 + $tolerance
              && $x1 > ($core_x0 + $core_x1) / 2 - 2 * $keepout_width}] map \
  [format "x %.3f to %.3f, y %.3f, orientation %s, west of the keep-out and flush with the south edge" \
    $x0 $x1 $y0 [[lindex $map 0] getOrient]]

set ring [of_master fakeram_256x128]
set orients [lmap inst $ring {$inst getOrient}]
set flush 1
set clock_south 1
foreach inst $ring {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {abs($y1 - $core_y1) > $tolerance} { set flush 0 }
  lassign [box_of [[$inst findITerm clk] getBBox]] px0 py0 px1 py1
  if {$py0 > ($y0 + $y1) / 2} { set clock_south 0 }
}
set pair_gaps {}
set corridor 0
if {[llength $ring] == 4} {
  set pair_gaps [lmap {west east} $ring {expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}}]
  set corridor [expr {[um [[[lindex $ring 2] getBBox] xMin]] - [um [[[lindex $ring 1] getBBox] xMax]]}]
}
report [expr {[llength $ring] == 4 && $orients eq "R180 MX R180 MX" && $flush && $clock_south && $corridor > 0
              && [llength [lmap gap $pair_gaps {expr {abs($gap - $target_pair_gap) <= $pair_tolerance ? $gap : [continue]}}]] == 2}] ring \
  [format "orientations %s, pair channels %s um, corridor %.2f um, clock pins at the south end: %s" \
    $orients [join [lmap gap $pair_gaps {format %.2f $gap}] ", "] $corridor [expr {$clock_south ? "yes" : "no"}]]

# Nothing stands within a channel width in front of a macro's pin edge
set blocked {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {[pin_edge $inst] eq "west"} {
    set front [list [expr {$x0 - $column_gap + $tolerance}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $column_gap - $tolerance}] $y1]
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $core_x0 - $tolerance || $fx1 > $core_x1 + $tolerance} { lappend blocked [$inst getName] }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
    if {$fx0 < $ox1 && $fx1 > $ox0 && $fy0 < $oy1 && $fy1 > $oy0} { lappend blocked [$inst getName] }
  }
}
report [expr {$blocked eq ""}] pin-edges \
  "[llength $macros] macros with a ${column_gap} um channel or logic in front of the pins[expr {$blocked eq "" ? "" : ", blocked: [lsort -unique $blocked]"}]"

# PINS
# Sides of the specification's Floorplan section, core_clk beside the keep-out
proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1 tolerance
  lassign $box x0 y0 x1 y1
  if {abs($x0 - $die_x0) < $tolerance} { return west }
  if {abs($x1 - $die_x1) < $tolerance} { return east }
  if {abs($y0 - $die_y0) < $tolerance} { return south }
  if {abs($y1 - $die_y1) < $tolerance} { return north }
  return inside
}

set wrong {}
set count 0
set layer_ok 1
set tech [[ord::get_db] getTech]
set max_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    energy_* { set expected west }
    tag_*    { set expected east }
    prim_*   -
    daq_*    { set expected north }
    default  { set expected south }
  }
  set bpins [$bterm getBPins]
  if {$bpins eq "" || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set pin_box [box_of $box]
  if {[side_of $pin_box] ne $expected} { lappend wrong $name }
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} { set layer_ok 0 }
  dict lappend spans $expected [expr {$expected in {west east} ? [lindex $pin_box 1] : [lindex $pin_box 0]}]
  if {$name eq "core_clk"} { set clock_x [lindex $pin_box 0] }
  incr count
}
report [expr {$wrong eq ""}] pin-sides "$count ports, [llength $wrong] off their side[expr {$wrong eq "" ? "" : ": [lrange $wrong 0 9]"}]"

set link_span 0.0
foreach side {west east} {
  if {[dict exists $spans $side]} {
    set values [dict get $spans $side]
    set span [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) / $core_height}]
    set link_span [expr {$side eq "west" ? $span : min($link_span, $span)}]
  }
}
report [expr {$link_span >= 0.9}] link-pins [format "link pins cover %.0f%% of the west and east edges" [expr {100 * $link_span}]]

set clock_gap [expr {[info exists clock_x] ? min(abs($clock_x - $keepout_x1), abs($clock_x - $keepout_x0)) : 1e9}]
report [expr {$clock_gap <= 5.0}] clock-pin [format "core_clk %.2f um from the keep-out" $clock_gap]

# ROUTING LAYERS
set pin_layers [dict get $settings TCC_PIN_LAYERS]
set pin_levels [lmap layer $pin_layers {expr {[$tech findLayer $layer] eq "NULL" ? 99 : [[$tech findLayer $layer] getRoutingLevel]}}]
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer && [tcl::mathfunc::max {*}$pin_levels] <= $max_level && $layer_ok}] layers \
  "top layer $top_layer, MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], TCC_PIN_LAYERS $pin_layers, every port pin at or below $top_layer"

# SCAN
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan }
  if {![string match DFFHQN* $master]} continue
  set excluded 0
  foreach pattern $target_scan_exclude {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {!$excluded} { lappend plain [$inst getName] }
}
report [expr {$scan > 0 && $plain eq ""}] scan "$scan scan flops, [llength $plain] logic flops without scan[expr {$plain eq "" ? "" : ": [lrange $plain 0 4]"}]"

# Each chain runs from scan_in[i] through scan inputs to scan_out[i]. Port
# and repair buffers on the way are followed.
proc follow {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained 0
set lengths {}
set broken {}
set ports [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
for {set index 0} {$index < [llength $ports]} {incr index} {
  lassign [follow [[$block findBTerm "scan_in\[$index\]"] getNet]] flops outputs
  set length 0
  while {[llength $flops] == 1 && $outputs eq "" && $length <= $scan} {
    incr length
    lassign [follow [[[lindex $flops 0] findITerm QN] getNet]] flops outputs
  }
  if {$flops ne "" || [llength $outputs] != 1 || [lindex $outputs 0] ne "scan_out\[$index\]" || $length == 0} {
    lappend broken $index
  }
  lappend lengths $length
  incr chained $length
}
report [expr {[llength $ports] == $target_chains && $broken eq "" && $chained == $scan}] chains \
  "[llength $ports] chains of [join $lengths {, }] flops, $chained of $scan scan flops chained[expr {$broken eq "" ? "" : ", broken: $broken"}]"

if {$misses} {
  puts "check_floorplan: $misses item(s) missed"
  exit 1
}
puts "check_floorplan: all items met"
