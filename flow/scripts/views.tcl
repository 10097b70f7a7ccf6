source $::env(SCRIPTS_DIR)/util.tcl

set views $::env(TCC_VIEWS_DIR)
set task $::env(TCC_VIEWS_TASK)
set results $::env(RESULTS_DIR)

# LIBERTY
# The flow's corners are slow and fast. The typical session takes the kit's
# TT list with the macros' views, which are typical only.
if {$::env(CORNERS) eq "typ"} {
  set ::env(TYP_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb
set ::clock_tree_built 1

# MODE CONSTRAINTS
# Written out flat, so that they can be read without the sign-off command's
# helpers, one file for each mode and corner. The port budgets count from
# the register nearest the mean clock arrival, which differs by corner, so
# each file is written in a session with its corner alone loaded, as
# sign-off times each corner. The SDC picks that register from the
# arrivals at hand when it is read, so the extraction is read first (read
# after it, R17 to R27 took the register from arrivals without wires, 6.8 ps
# from sign-off's at SS on R19). In shift, OpenSTA passes no clock through
# a clock gate whose SE is held at 1, so the mean would be drawn from the
# ungated registers alone: the line that holds scan_en moves to the end of
# a copy of the SDC, after every budget, and still stands in the file
# written. Each session writes its copy under a name of its own, since the
# sessions run side by side.
if {$task in {func shift}} {
  if {[llength $::env(CORNERS)] != 1} {
    error "views: the $task constraints need one corner loaded, not '$::env(CORNERS)'"
  }
  set name [dict get {slow ss typ tt fast ff} $::env(CORNERS)]
  set ::env(SIGNOFF_MODE) $task
  read_spef $results/6_final.spef
  set source [open $::env(TCC_FLOW_DIR)/constraints/tcc_$task.sdc]
  set lines [split [read $source] "\n"]
  close $source
  set hold {^set_case_analysis 1 \[get_ports scan_en\]$}
  set held [lsearch -all -inline -regexp $lines $hold]
  if {$task eq "shift" && [llength $held] != 1} {
    error "views: the shift constraints hold scan_en other than by one set_case_analysis line"
  }
  set mode_sdc $::env(OBJECTS_DIR)/tcc_${task}_views_$name.sdc
  set target [open $mode_sdc w]
  puts $target [join [concat [lsearch -all -inline -not -regexp $lines $hold] $held] "\n"]
  close $target
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $views/tcc_top_${task}_$name.sdc
  exit
}

# TIMING MODEL
# write_timing_model counts the ports' driving cell into every arc, so the
# model is written from a copy of the func SDC without set_driving_cell.
# The integrating level drives the pins with its own cells. The output load
# goes too, because on a design timed before the call the output arcs keep
# it in the port's arrival and add it again from the table (R29: 27 ps at
# SS on every output). The sessions of the three corners run side by side,
# so each writes its constraints copy under a name of its own.
set corner $::env(CORNERS)
set name [dict get {slow ss typ tt fast ff} $corner]
set source [open $::env(TCC_FLOW_DIR)/constraints/tcc_func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_(driving_cell|load)\s}]
close $source
if {[regexp {set_(driving_cell|load)} [join $lines]]} {
  error "views: set_driving_cell or set_load left in the model constraints"
}
set model_sdc $::env(OBJECTS_DIR)/tcc_func_model_$name.sdc
set target [open $model_sdc w]
puts $target [join $lines "\n"]
close $target

set ::env(SIGNOFF_MODE) func
read_spef $results/6_final.spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The model counts latency from the clock port, not from an outside source.
# write_timing_model leaves the derates out, so the model's setup and hold
# arcs come out about 5% of the clock and data paths optimistic.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tcc_top_$name -cell_name tcc_top $views/tcc_top_$name.lib

if {$corner ne "slow"} {
  exit
}

# NETLISTS
write_verilog -remove_cells [find_physical_only_masters] $views/tcc_top.v
write_verilog -include_pwr_gnd $views/tcc_top_physical.v

# ABSTRACT
# write_abstract_lef takes each pin's use from its port, where the clocks
# stand as signals. The cut layers get no obstruction, so one is added on
# every via layer between two obstructed metals.
set block [ord::get_db_block]
foreach port {core_clk daq_clk scan_clk cfg_clk_out} {
  [$block findBTerm $port] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $views/tcc_top.lef

set source [open $views/tcc_top.lef]
set text [read $source]
close $source
regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
set blocked [regexp -all -inline -line {^\s+LAYER (\S+) ;} $obstructions]
set blocked [lmap {match layer} $blocked {set layer}]
set die [$block getDieArea]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / double([$block getDbUnitsPerMicron])}
}]]
set cuts ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} continue
  if {[$below getName] in $blocked && [$above getName] in $blocked} {
    append cuts "\n    LAYER [$layer getName] ;\n     RECT  $outline ;"
  }
}
if {$cuts eq ""} {
  error "views: no cut layer found between the obstructed metals"
}
set text [regsub {(\n  OBS\n.*?)(\n  END\n)} $text "\\1$cuts\\2"]

# PLL KEEP-OUT
# The block keeps M1 to M4 out of the keep-out, down to the die edge, and
# routes and straps cross it from M5 up. The layers up to M4 and the cuts
# up to V4 leave it open, so that the level above can place the PLL there.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} { set keepout $box }
}
if {$keepout eq ""} {
  error "views: no keep-out obstruction on M1"
}
set scale [expr {double([$block getDbUnitsPerMicron])}]
lassign [lmap value [list [$keepout xMin] [$keepout yMax] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {$value / $scale}
}] keepout_x0 keepout_y1 die_x0 die_y0 die_x1 die_y1
set keepout_x1 [expr {[$keepout xMax] / $scale}]
set notched [format "RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;" \
  $die_x0 $die_y0 $keepout_x0 $die_y1 $keepout_x1 $die_y0 $die_x1 $die_y1 $keepout_x0 $keepout_y1 $keepout_x1 $die_y1]
set opened 0
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {$name in {M5 V5 M6 V6 M7 V7 M8 V8 M9 Pad}} continue
  set pattern "(\n    LAYER [string map {. \\.} $name] ;\n     )RECT  $outline ;"
  incr opened [regsub -all $pattern $text "\\1$notched" text]
}
if {$opened == 0} {
  error "views: no obstruction opened over the keep-out"
}
set target [open $views/tcc_top.lef w]
puts -nonewline $target $text
close $target
