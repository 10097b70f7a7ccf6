# Clock paths of a database, read in one session at the slow corner in func:
# the count of core_clk leaves, then the clock path of the two latest, the
# median and the earliest leaf, stage by stage (cell, location, arrival at
# the driver's output and at the next stage's input, the net's half-perimeter
# as "wire", its fanout and the slew at that input). Run from the
# repository's root with the flow's environment:
#   TCC_REPORT_DB=DB TCC_REPORT_SPEF=SPEF make --no-print-directory sta-script \
#     SCRIPT=runs/r33_release/clock_paths.tcl CORNERS=slow NUM_CORES=1
# An empty TCC_REPORT_SPEF reads placement estimates. The leaves include the
# root buffer's own flops, which the clock report leaves out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCC_REPORT_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TCC_FLOW_DIR)/constraints/tcc_func.sdc
set_propagated_clock [all_clocks]
if {$::env(TCC_REPORT_SPEF) ne ""} { read_spef $::env(TCC_REPORT_SPEF) } elseif {[info exists ::env(TCC_PROBE_GRT)]} { source $::env(PLATFORM_DIR)/setRC.tcl; estimate_parasitics -global_routing } else { source $::env(PLATFORM_DIR)/setRC.tcl; set_wire_rc -clock -layer $::env(TCC_CLOCK_LAYER); estimate_parasitics -placement }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc arr {pin} { return [get_property $pin arrival_max_rise] }
proc out_net {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }; return NULL }
# leaves below core mux
set mux ""
foreach inst [$block getInsts] { if {[string map {\\ {}} [$inst getName]] eq "u_clocking/u_core_mux/u_mux"} { set mux $inst } }
set pending [list [out_net $mux]]
set leaves {}
while {$pending ne ""} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} continue
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]; set p [[$it getMTerm] getName]
    if {[regexp {^(BUF|INV|CKINV)} $m]} { lappend pending [out_net $inst] } elseif {[string match ICG* $m]} { if {$p eq "CLK"} { lappend pending [out_net $inst] } } elseif {$p eq "CLK" || [[$it getMTerm] getSigType] eq "CLOCK"} { lappend leaves "[$inst getName]/$p" }
  }
}
set rows {}
foreach l $leaves { set a [arr [sta::find_pin $l]]; if {$a ne "" && ![string match *INF* $a]} { lappend rows [list $l $a] } }
set rows [lsort -real -index 1 $rows]
puts "PROBE leaves [llength $rows] min [lindex $rows 0 1] max [lindex $rows end 1]"
proc trace {leaf} {
  global block dbu
  set it [$block findITerm $leaf]
  set stages {}
  while {1} {
    set net [$it getNet]
    set drv ""
    foreach d [$net getITerms] { if {[$d isOutputSignal]} { set drv $d } }
    set wl 0
    set w [$net getWire]
    set xs {}; set ys {}; foreach q [$net getITerms] { set b [[$q getInst] getBBox]; lappend xs [$b xMin]; lappend ys [$b yMin] }; if {[llength $xs]} { set wl [expr {(([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs])+([tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys]))/double($dbu)}] }
    if {$drv eq ""} { lappend stages [format "  net %-40s port, wire %.1f um fanout %d" [$net getName] $wl [llength [$net getITerms]]]; break }
    set inst [$drv getInst]
    set bb [$inst getBBox]; set x [$bb xMin]; set y [$bb yMin]
    set in ""
    foreach i [$inst getITerms] { if {[$i isInputSignal] && [[$i getMTerm] getName] in {A CLK I}} { set in $i } }
    set opin "[$inst getName]/[[$drv getMTerm] getName]"
    set sink "[[$it getInst] getName]/[[$it getMTerm] getName]"
    lappend stages [format "  %-52s %-22s (%6.1f,%6.1f) out %6.1f  -> sink %6.1f  wire %6.1f um fo %d  slew %s" [$inst getName] [[$inst getMaster] getName] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}] [arr [sta::find_pin $opin]] [arr [sta::find_pin $sink]] $wl [expr {[llength [$net getITerms]]-1}] [get_property [sta::find_pin $sink] slew_max]]
    if {$in eq ""} break
    set it $in
  }
  puts [join [lreverse $stages] "\n"]
}
set n [llength $rows]
foreach k [list [expr {$n-1}] [expr {$n-2}] [expr {$n/2}] 0] {
  puts "PROBE leaf [lindex $rows $k 0] arrival [lindex $rows $k 1]"
  if {[catch {trace [lindex $rows $k 0]} e]} { puts "ERR $::errorInfo" }
}
exit
