# Cell mix of a placed or routed database: threshold flavours against the SLVT
# ceiling of the specification, and the standard-cell utilization.
# Usage: openroad -no_init -exit scripts/check_cells.tcl with TCC_DB set.
set slvt_limit_pct 28.0

if {![info exists ::env(TCC_DB)] || ![file exists $::env(TCC_DB)]} {
  puts "FAIL cells: no database (set TCC_DB)"
  exit 1
}
read_db $::env(TCC_DB)
set block [ord::get_db_block]

# COUNT BY FLAVOUR
array set count {R 0 L 0 SL 0 other 0}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
if {$total == 0} {
  puts "FAIL cells: no standard cells in $::env(TCC_DB)"
  exit 1
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]

set slvt_pct [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d" $total $count(R) $count(L) $count(SL) $count(other)]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $logic_area $macro_area $core_area $utilization]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "FAIL slvt_share: %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% of cells, limit %.0f%%" $slvt_pct $slvt_limit_pct]
