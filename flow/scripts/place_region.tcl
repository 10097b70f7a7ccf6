# SEQUENCER REGION
# The sequencer's flops and the logic that serves only them are fenced into
# one exclusive region for global placement. Without it the placer split the
# crossing confirmation between the west energy lanes and the centre, and
# the take loop crossed that distance twice in one cycle. The flow runs this
# file before global placement, where it makes the fence, and again before
# the placement repair, where it removes it, so that repair buffers and the
# legalizer are free to use the region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion sequencer]

if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Sequencer region: removed after global placement"
} else {

  # MEMBERS
  # Flops keep their hierarchical names. Combinational cells lose them in
  # flat synthesis, so a cell joins when every load of its outputs is a
  # member. Clock pins are not followed.
  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_sequencer/* [string map {\\ {}} [$inst getName]]]} {
      dict set members $inst 1
    }
  }
  set flop_count [dict size $members]
  if {$flop_count == 0} {
    utl::error FLW 930 "Sequencer region: no instance under u_sequencer/"
  }

  set frontier [dict keys $members]
  while {[llength $frontier] > 0} {
    set drivers {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { dict set drivers [$other getInst] 1 }
        }
      }
    }

    set frontier {}
    foreach inst [dict keys $drivers] {
      set master [$inst getMaster]
      if {[dict exists $members $inst] || [$master isSequential] || [$master isBlock]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set owned 1
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { set owned 0 }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          incr loads
          if {![dict exists $members [$load getInst]]} { set owned 0 }
        }
      }
      if {$owned && $loads > 0} {
        dict set members $inst 1
        lappend frontier $inst
      }
    }
  }

  set cell_area 0.0
  dict for {inst _} $members {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }

  # OUTLINE
  # The region stands one column gap east of the inner energy column, whose
  # lanes send the crossing starts, and just north of the map macro.
  set energy_east ""
  set map_north ""
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master_name eq "fakeregfile_128x64"} {
      if {$energy_east eq "" || [$box xMax] > $energy_east} { set energy_east [$box xMax] }
    } elseif {$master_name eq "fakeram7_64x256"} {
      set map_north [$box yMax]
    }
  }
  if {$energy_east eq "" || $map_north eq ""} {
    utl::error FLW 931 "Sequencer region: no energy buffer or map macro"
  }

  # The global placer charges every placement blockage, the PLL keep-out
  # included, to the fixed area of each region, although the keep-out lies
  # outside it. The region is enlarged by that area, or the placer stops
  # with GPL-0301.
  set blockage_area 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blockage_area [expr {$blockage_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  }
  set region_area [expr {($cell_area / $::env(TCC_SEQUENCER_UTILIZATION) + $blockage_area) * $dbu * $dbu}]
  set region_width [expr {sqrt($region_area * $::env(TCC_SEQUENCER_ASPECT))}]
  set region_height [expr {$region_area / $region_width}]

  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set x0 [expr {$energy_east + round($::env(TCC_MACRO_COLUMN_GAP) * $dbu)}]
  set x0 [expr {int(ceil(double($x0) / $site_width)) * $site_width}]
  set x1 [expr {$x0 + int(ceil($region_width / $site_width)) * $site_width}]
  set y0 [expr {$map_north + round($::env(TCC_SEQUENCER_MAP_GAP) * $dbu)}]
  set y0 [expr {int(ceil(double($y0) / $row_height)) * $row_height}]
  set y1 [expr {$y0 + int(ceil($region_height / $row_height)) * $row_height}]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      utl::error FLW 932 "Sequencer region overlaps macro [$inst getName]"
    }
  }

  # FENCE
  set region [odb::dbRegion_create $block sequencer]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region sequencer]
  dict for {inst _} $members {
    $group addInst $inst
  }

  puts [format "Sequencer region: %d cells (%d flops), %.1f um2, box %.2f %.2f %.2f %.2f" \
    [dict size $members] $flop_count $cell_area [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
