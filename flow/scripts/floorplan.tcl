set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set row_height [microns [[$row getSite] getHeight]]

# PLL KEEP-OUT
lassign $::env(TCC_KEEPOUT_SIZE) keepout_width keepout_height
set keepout_x0 [expr {round(($core_x0 + $core_x1 - $keepout_width) / 2 / $site_width) * $site_width}]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set keepout_y0 $core_y0
set keepout_y1 [expr {$core_y0 + $keepout_height}]
odb::dbBlockage_create $block [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
puts [format "Keep-out: %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Signal wires keep off the keep-out on M1 to M4, down to the die edge, so
# that the PLL can take those layers. In R15, with a placement blockage
# only, 339 nets crossed it. With M5 to M7 blocked too, global routing
# overflowed between the map macro, the keep-out and the clock root.
set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [dbu $keepout_x0] [[$block getDieArea] yMin] [dbu $keepout_x1] [dbu $keepout_y1]
}

# Rows under the keep-out are split, so that neither taps nor cells land there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $keepout_y0 || [microns [$box yMin]] >= $keepout_y1} continue
  if {[microns [$box xMax]] <= $keepout_x0 || [microns [$box xMin]] >= $keepout_x1} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set left_sites [expr {([dbu $keepout_x0] - $row_x0) / $spacing}]
  set right_x [expr {$row_x0 + int(ceil(double([dbu $keepout_x1] - $row_x0) / $spacing)) * $spacing}]
  set right_sites [expr {($row_x1 - $right_x) / $spacing}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $spacing
  }
}

# MACROS
# Instances of one master, in the order of the number in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index 0
    regexp {(\d+)} [$inst getName] -> index
    lappend found [list $index [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $entry 2}]
}

# place_macro puts the pins on tracks, which can push a macro flush with the
# north edge just past it. Such a macro is moved down one M4 track pitch.
proc place_fixed {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setPlacementStatus PLACED
    $inst setLocation $x_dbu [expr {$y_dbu - [dbu 0.048]}]
    $inst setPlacementStatus $status
  }
}

set edge_gap $::env(TCC_MACRO_EDGE_GAP)
set column_gap $::env(TCC_MACRO_COLUMN_GAP)
set pair_gap $::env(TCC_RING_PAIR_GAP)
set stack_gap $::env(TCC_MACRO_STACK_GAP)

# Energy buffers: two columns near the west edge, mirrored so the pins face east.
# Link 2i sits in the outer column and link 2i+1 in the inner one, slot i from the top.
set energy [macros_of fakeregfile_128x64]
set energy_width [microns [[[lindex $energy 0] getMaster] getWidth]]
set energy_height [microns [[[lindex $energy 0] getMaster] getHeight]]
set energy_stack [expr {4 * $energy_height + 3 * $stack_gap}]
set energy_top [expr {round(($core_y0 + $core_y1 + $energy_stack) / 2 / $row_height) * $row_height}]
set energy_outer_x [expr {$core_x0 + $edge_gap}]
set energy_inner_x [expr {$energy_outer_x + $energy_width + $column_gap}]
set energy_east [expr {$energy_inner_x + $energy_width}]
set link 0
foreach inst $energy {
  set x [expr {$link % 2 ? $energy_inner_x : $energy_outer_x}]
  set y [expr {$energy_top - ($link / 2 + 1) * $energy_height - ($link / 2) * $stack_gap}]
  place_fixed $inst $x $y MY
  incr link
}

# Tag buffers: two columns near the east edge, pins facing west
set tag [macros_of fakeregfile_64x64]
set tag_width [microns [[[lindex $tag 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tag 0] getMaster] getHeight]]
set tag_stack [expr {4 * $tag_height + 3 * $stack_gap}]
set tag_top [expr {round(($core_y0 + $core_y1 + $tag_stack) / 2 / $row_height) * $row_height}]
set tag_outer_x [expr {$core_x1 - $edge_gap - $tag_width}]
set tag_inner_x [expr {$tag_outer_x - $column_gap - $tag_width}]
set link 0
foreach inst $tag {
  set x [expr {$link % 2 ? $tag_inner_x : $tag_outer_x}]
  set y [expr {$tag_top - ($link / 2 + 1) * $tag_height - ($link / 2) * $stack_gap}]
  place_fixed $inst $x $y R0
  incr link
}

# Map: flush with the south edge, just west of the keep-out, pins facing west
set map [lindex [macros_of fakeram7_64x256] 0]
set map_width [microns [[$map getMaster] getWidth]]
set map_x [expr {$keepout_x0 - $::env(TCC_MAP_KEEPOUT_GAP) - $map_width}]
place_fixed $map $map_x $core_y0 R0
if {$map_x - $energy_east < $column_gap} {
  utl::error FLW 901 [format "Map channel %.2f um is below %.2f um" [expr {$map_x - $energy_east}] $column_gap]
}

# Ring: two pairs flush with the north edge. The macros of a pair face each
# other across a logic channel, flipped so that the clock pin is at the south end.
# The pair channels give up width to the primitive corridor between the pairs
# on a narrow core, down to the column channel width.
set ring [macros_of fakeram_256x128]
set ring_width [microns [[[lindex $ring 0] getMaster] getWidth]]
set ring_height [microns [[[lindex $ring 0] getMaster] getHeight]]
set ring_y [expr {$core_y1 - $ring_height}]
set ring_west [expr {$energy_east + $column_gap}]
set ring_east [expr {$tag_inner_x - $column_gap}]
set ring_space [expr {$ring_east - $ring_west - 4 * $ring_width}]
set pair_gap [expr {min($pair_gap, floor(($ring_space - $::env(TCC_MIN_CORRIDOR)) / 2 / $site_width) * $site_width)}]
set corridor [expr {$ring_space - 2 * $pair_gap}]
puts [format "Ring: pair channels %.2f um, primitive corridor %.2f um" $pair_gap $corridor]
if {$pair_gap < $column_gap} {
  utl::error FLW 902 [format "Ring pair channel %.2f um is below %.2f um" $pair_gap $column_gap]
}
set pair_east_x [expr {$ring_east - 2 * $ring_width - $pair_gap}]
place_fixed [lindex $ring 0] $ring_west $ring_y R180
place_fixed [lindex $ring 1] [expr {$ring_west + $ring_width + $pair_gap}] $ring_y MX
place_fixed [lindex $ring 2] $pair_east_x $ring_y R180
place_fixed [lindex $ring 3] [expr {$pair_east_x + $ring_width + $pair_gap}] $ring_y MX

# PINS
# Pins are spread evenly along the given intervals of one side, in list order.
proc spread_pins {names side intervals} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_name [lindex $::env(TCC_PIN_LAYERS) [expr {$side in {west east} ? 0 : 1}]]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set track_origin [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
  set width [microns [$layer getWidth]]
  set length [expr {4 * $width}]

  set total 0.0
  foreach interval $intervals {
    set total [expr {$total + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set step [expr {$total / [llength $names]}]
  set offset [expr {$step / 2}]
  set index 0
  foreach interval $intervals {
    lassign $interval start end
    while {$index < [llength $names] && $start + $offset < $end} {
      set along [expr {$start + $offset}]
      set track [expr {round(([dbu $along] - $track_origin) / double($track_pitch))}]
      set along [microns [expr {$track_origin + $track * $track_pitch}]]
      switch $side {
        west  { set location [list [microns [$die xMin]] $along]; set size [list $length $width] }
        east  { set location [list [microns [$die xMax]] $along]; set size [list $length $width] }
        south { set location [list $along [microns [$die yMin]]]; set size [list $width $length] }
        north { set location [list $along [microns [$die yMax]]]; set size [list $width $length] }
      }
      place_pin -pin_name [lindex $names $index] -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
      set offset [expr {$offset + $step}]
      incr index
    }
    set offset [expr {$offset - ($end - $start)}]
  }
  if {$index != [llength $names]} {
    utl::error FLW 903 "Only $index of [llength $names] pins fit on the $side side"
  }
}

set pin_margin $::env(TCC_PIN_EDGE_MARGIN)

# Link pins along the whole west and east edges, link 0 at the top
set west_pins {}
set east_pins {}
for {set link 0} {$link < 8} {incr link} {
  lappend west_pins "energy_valid\[$link\]"
  lappend east_pins "tag_valid\[$link\]"
  for {set bit [expr {40 * $link + 39}]} {$bit >= 40 * $link} {incr bit -1} {
    lappend west_pins "energy_data\[$bit\]"
  }
  for {set bit [expr {56 * $link + 55}]} {$bit >= 56 * $link} {incr bit -1} {
    lappend east_pins "tag_data\[$bit\]"
  }
}
set side_interval [list [list [expr {$core_y0 + $pin_margin}] [expr {$core_y1 - $pin_margin}]]]
spread_pins [lreverse $west_pins] west $side_interval
spread_pins [lreverse $east_pins] east $side_interval

# Primitives and DAQ on the north edge, clear of the ring macros
set north_pins {}
foreach {name width} {prim_valid 4 prim_data 48 prim_tower 28 prim_crossing 6} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend north_pins "$name\[$bit\]" }
}
lappend north_pins daq_clk daq_rst_n daq_valid daq_last
for {set bit 0} {$bit < 64} {incr bit} { lappend north_pins "daq_data\[$bit\]" }
set north_intervals {}
set start [expr {$core_x0 + $pin_margin}]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $ring] {
  lappend north_intervals [list $start [microns [[$inst getBBox] xMin]]]
  set start [microns [[$inst getBBox] xMax]]
}
lappend north_intervals [list $start [expr {$core_x1 - $pin_margin}]]
spread_pins $north_pins north $north_intervals

# Clock beside the keep-out, then the other south pins east of it
spread_pins {core_clk} south [list [list [expr {$keepout_x1 + 0.5}] [expr {$keepout_x1 + 1.5}]]]
set south_pins {scan_clk scan_mode scan_en core_rst_n cfg_rst_n cfg_clk_out l1a}
foreach {name width} {scan_in 16 scan_out 16} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend south_pins "$name\[$bit\]" }
}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {[string match s_axi_* $port]} { lappend south_pins $port }
}
spread_pins $south_pins south [list [list [expr {$keepout_x1 + 2.0}] [expr {$core_x1 - $pin_margin}]]]

# Every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {$pins eq "" || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 904 "Port [$bterm getName] has no place"
  }
}
