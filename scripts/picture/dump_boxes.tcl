# Writes one line per placed instance (unit, kind, box in um) for the layout picture.
read_db $::env(TCC_DB)
set block [ord::get_db_block]
set out [open $::env(TCC_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / 1000.0}] [expr {[$die yMin] / 1000.0}] [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout blockage [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  if {![regexp {^(u_[a-z_]+|g_[a-z]+)} $name unit]} {
    set unit other
  }
  puts $out "$unit $kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
}
close $out
