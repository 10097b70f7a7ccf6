# OUTLINE FROM THE SYNTHESIZED NETLIST
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(TCC_UTILIZATION) / 100.0}]
set aspect $::env(TCC_ASPECT_RATIO)
lassign $::env(TCC_KEEPOUT_SIZE) keepout_width keepout_height
set keepout_area [expr {$keepout_width * $keepout_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_area}]

# Width on the site grid, height on whole rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set height [expr {sqrt($core_area / $aspect)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]

set margin $::env(TCC_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set reached [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $keepout_area)}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, keep-out %.1f um2" $cell_area $macro_area $keepout_area]
puts [format "Outline: core %.3f x %.3f um, utilization %.2f%% of the core less the keep-out, aspect %.3f" \
  $width $height $reached [expr {$width / $height}]]
