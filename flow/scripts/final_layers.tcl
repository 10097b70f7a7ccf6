# The platform gives M8 and M9 no resistance, which stops the grid analysis
# in the final report. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# MACRO POWER
# The macro Liberty power is a placeholder, so the drop is computed with the
# macro power of the limits file, as sign-off does.
set tcc_limits [file dirname $::env(TCC_FLOW_DIR)]/signoff/tcc.limits.toml
set tcc_macro_mw [exec python3 -c {
import sys, tomllib
table = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]
print(" ".join(f"{name} {float(mw)}" for name, mw in table.items()))
} $tcc_limits]
set tcc_macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $tcc_macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $tcc_macro_mw $master] * 1e-3}]
    incr tcc_macro_count
  }
}
if {$tcc_macro_count == 0} {
  error "final_layers: no instance of a macro named in $tcc_limits"
}

# FEED POINTS
# The grid is fed at the bump landing points that sign-off also uses, not
# over every M9 strap. Each point must lie on a strap of its own net.
set tcc_feeds $::env(TCC_FLOW_DIR)/power/feeds.toml
set tcc_points [exec python3 -c {
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for net, points in sources.items():
    for layer, x, y in points:
        print(net, layer, float(x), float(y))
} $tcc_feeds]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so the list is global
set ::tcc_feed_lines [dict create]
foreach {net layer x y} $tcc_points {
  set px [expr {round($x * $unit)}]
  set py [expr {round($y * $unit)}]
  set landed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
        set landed 1
        break
      }
    }
    if {$landed} break
  }
  if {!$landed} {
    error "final_layers: feed point $layer ($x, $y) of $net in $tcc_feeds is on no $net wire"
  }
  dict lappend ::tcc_feed_lines $net "$x,$y"
}
puts "final_layers: [llength [dict get $::tcc_feed_lines VDD]] VDD and [llength [dict get $::tcc_feed_lines VSS]] VSS feed points"

# The final report runs analyze_power_grid without sources, which feeds the
# whole top layer. The command is wrapped here to add the feed points.
rename analyze_power_grid tcc_analyze_power_grid_all_straps
proc analyze_power_grid {args} {
  set net [lindex $args [expr {[lsearch -exact $args -net] + 1}]]
  set volts [dict create {*}$::env(PWR_NETS_VOLTAGES) {*}$::env(GND_NETS_VOLTAGES)]
  set vsrc $::env(OBJECTS_DIR)/feeds_$net.csv
  set file [open $vsrc w]
  # a source square of one M9 strap width around each point
  foreach point [dict get $::tcc_feed_lines $net] {
    puts $file "$point,1.6,[dict get $volts $net]"
  }
  close $file
  tcc_analyze_power_grid_all_straps {*}$args -vsrc $vsrc
}
