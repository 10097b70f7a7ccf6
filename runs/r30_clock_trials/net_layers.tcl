# Routed wire of every clock-tree net by layer, against the half-perimeter
# of its pins: openroad -exit net_layers.tcl with DB set to a routed database.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc wire_by_layer {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$previous ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $lengths
}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} continue
  if {!([regexp {^(clock_|clkbuf_|clkload)} [$driver getName]] || [string match ICG* [[$driver getMaster] getName]])} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set lengths [wire_by_layer $net]
  set total 0
  dict for {layer length} $lengths { incr total $length }
  puts [format "NET %-45s fanout %3d hpwl %7.1f wire %7.1f %s" [$net getName] [expr {[llength [$net getITerms]] - 1}] \
    $hpwl [expr {$total / double($dbu)}] [dict map {layer length} $lengths {format %.1f [expr {$length / double($dbu)}]}]]
}
