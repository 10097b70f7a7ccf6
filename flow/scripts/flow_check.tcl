# Run through the flow's make target, so that the corners come from its settings.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCC_CHECK_DB)
set block [ord::get_db_block]
set misses 0

proc report {ok item detail} {
  global misses
  if {!$ok} { incr misses }
  puts [format "flow-check %s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A query that finds nothing leaves a warning, and so does a command left
# without objects. with_output_to_variable would hide an error that stops
# the file halfway, so the messages are taken here.
proc read_constraints {mode file args} {
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$args $file} error]
  set messages [sta::redirect_string_end]
  set unmatched [lsearch -all -inline -regexp [split $messages "\n"] {not found|matches nothing|no objects|no valid objects}]
  report [expr {!$failed && $unmatched eq ""}] sdc-$mode [expr {$failed ? "[file tail $file] stopped: $error" :
    "[llength $unmatched] constraint objects of [file tail $file] that match nothing[expr {$unmatched eq "" ? "" : ": [lindex $unmatched 0]"}]"}]
}

# CONSTRAINTS
read_constraints func $::env(TCC_CHECK_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# check_setup also lists endpoints that only a set_max_delay bounds, and the
# forwarded clock port. Neither is unconstrained.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set setup_lines {}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {unconstrained endpoints\.$} $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {$endpoint in $clock_sources} continue
    set pattern [string map {[ \\[ ] \\]} $endpoint]
    set object [get_ports -quiet $pattern]
    if {$object eq ""} { set object [get_pins -quiet $pattern] }
    if {$object ne ""} {
      with_output_to_variable bound { report_checks -to $object -path_delay max -format end }
      if {![regexp {No paths found} $bound]} continue
    }
  }
  lappend setup_lines [string trim $line]
}
report [expr {$setup_lines eq ""}] check-setup "[llength $setup_lines] findings from check_setup[expr {$setup_lines eq "" ? "" : ": [lrange $setup_lines 0 4]"}]"

# SHIFT CONSTRAINTS
# Read as a mode of their own, which takes the place of the functional
# constraints instead of adding to them, so they come after the timing checks
read_constraints shift $::env(TCC_CHECK_SHIFT_SDC) -mode shift

# MACROS
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $x % $grid || $y % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend illegal [$inst getName]
    }
  }
}
report [expr {$illegal eq "" && [llength $macros] > 0}] macros "[llength $macros] macros, [llength [lsort -unique $illegal]] illegal or overlapping"
set placement_ok [expr {![catch {check_placement -verbose} message]}]
report $placement_ok placement [expr {$placement_ok ? "check_placement is clean" : $message}]

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report [expr {$floating eq ""}] supply-pins "[llength $floating] supply pins off their net[expr {$floating eq "" ? "" : ": [lrange $floating 0 4]"}]"

# The platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net -error_file $::env(TCC_CHECK_DIR)/$net.unconnected.rpt} message]}]
  report $grid_ok grid-$net [expr {$grid_ok ? "every instance reaches the grid" : $message}]
}

if {$misses} {
  puts "flow-check: $misses item(s) failed"
  exit 1
}
puts "flow-check: passed"
