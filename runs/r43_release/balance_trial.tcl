# R43: trial of the patch stage's clock balance (eco_patch.tcl, CLOCK BALANCE)
# on a database with a tree, run by make sta-script with TEST_DB, TEST_SDC
# and TEST_AIM set; it reads the procs and the insertion loop from
# eco_patch.tcl. Not part of the flow or CI.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TEST_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_edit.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_clock.tcl
read_sdc $::env(TEST_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set text [split [read [open $::env(TCC_FLOW_DIR)/scripts/eco_patch.tcl]] \n]
proc grab {text start} {
  set i [lsearch -glob $text $start]
  if {$i < 0} { error "no $start" }
  set body ""
  for {} {$i < [llength $text]} {incr i} {
    append body [lindex $text $i] \n
    if {[info complete $body]} { return $body }
  }
  error "unterminated $start"
}
foreach name {clock_children launch_slack net_span balance_side early_branches larger_masters} {
  eval [grab $text "proc $name *"]
}
set pass 1
set groups [tree_groups]
set latest [lindex [arrival_range [concat {*}[lmap group $groups { lindex $group 1 }]]] 2]
puts "TEST: latest $latest, [llength $groups] groups"
set balance_pins {}
foreach group $groups {
  lappend balance_pins {*}[early_branches [[lindex $group 0] findITerm A] $latest $::env(TEST_AIM) 18]
}
set sides {}
foreach entry $balance_pins { dict incr sides [lindex $entry 4] }
puts "TEST: [llength $balance_pins] branches, sides $sides"
# parents of the output-side branches: their pin lists before
set parents {}
foreach entry $balance_pins {
  lassign $entry name pin_name sink_name room side
  set net [[[$block findInst $name] findITerm $pin_name] getNet]
  dict set parents [$net getName] [lsort [lmap i [$net getITerms] { $i getName }]]
}
set leaf_cells 0
eval [grab $text "foreach entry \$balance_pins \{"]
set same 0
dict for {name pins} $parents {
  set now [lsort [lmap i [[$block findNet $name] getITerms] { $i getName }]]
  if {$now eq $pins} { incr same } else { puts "TEST: parent $name changed" }
}
puts "TEST: $same of [dict size $parents] parent nets keep their pins"
foreach inst [$block getInsts] {
  if {![string match patch_clock_delay_* [$inst getName]]} continue
  set in [[$inst findITerm A] getNet]
  puts "TEST: [$inst getName] [[$inst getMaster] getName] in [$in getName] ([llength [$in getITerms]] pins) out [[output_net $inst] getName] ([llength [[output_net $inst] getITerms]] pins)"
}
