source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_edit.tcl
source $::env(TCC_FLOW_DIR)/scripts/route_nets.tcl

# PATCH STEP OUTPUT
set pass $::env(TCC_PATCH_PASS)
set edit_db $::env(RESULTS_DIR)/5_6_patch_${pass}_edit.odb
set nets_list $::env(RESULTS_DIR)/5_6_patch_${pass}_nets.txt
set settings $::env(RESULTS_DIR)/5_6_patch_${pass}_route.tcl
foreach file [list $edit_db $nets_list $settings] {
  if {![file exists $file]} {
    utl::error FLW 978 "PATCH: no $file from the patch step"
  }
}
read_db $edit_db
source $settings
set nets_file [open $nets_list]
set names [lsearch -all -inline -not [split [read $nets_file] "\n"] {}]
close $nets_file
set block [ord::get_db_block]
puts "PATCH: pass $pass, route $route_try in a new session, [llength $names] nets to route again"

# TAKE-UP
# The edited database carries the patch step's global route, and the nets
# that the step touched have lost their wires already. A net added to the
# list by a stopped route keeps its guides and loses its wire here.
set taken 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "PATCH: no net $name in $edit_db"
  }
  incr taken [take_up $net]
}
puts "PATCH: wires of $taken of [llength $names] listed nets taken up"

# DETAILED ROUTE
# Nets left with violations are taken up and routed again in this session.
# Up to TCC_PATCH_ROUTE_TRIES routes in all, counted over the sessions of
# the pass.
set drc_report $::env(REPORTS_DIR)/5_6_patch_${pass}_drc.rpt
set route_args [route_arguments $drc_report $::env(RESULTS_DIR)/maze_patch_${pass}.log]
for {set try $route_try} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    lassign [drc_nets $drc_report] left_count left
    if {!$left_count} break
    if {$try >= $::env(TCC_PATCH_ROUTE_TRIES) || ![llength $left]} {
      puts "PATCH: pass $pass left $left_count routing violations, on nets [join $left {, }]"
      break
    }
    puts "PATCH: route $try left $left_count violations on [join $left {, }], taken up"
    foreach name $left { take_up [$block findNet $name] }
    continue
  }

  # The router's message is read from the log's copy that utl::teeString
  # keeps; the Tcl error carries only the message's number
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    utl::error FLW 982 "PATCH: detailed route failed: $message"
  }
  if {$try >= $::env(TCC_PATCH_ROUTE_TRIES)} {
    utl::error FLW 992 "PATCH: route $try of $::env(TCC_PATCH_ROUTE_TRIES) stopped on $pin_name without an access point"
  }
  # the router names the pin as the database does, escapes and all; the
  # last slash, unescaped, stands before the pin's own name
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 983 "PATCH: detailed route failed on $pin_name, which has no net: $message"
  }
  set name [[$iterm getNet] getName]
  if {$name in $names} {
    utl::error FLW 991 "PATCH: route $try stopped on $pin_name without an access point, and its net $name is on the list already, so a new session would repeat this route"
  }

  # A stopped route leaves its shapes inside the router, and the next route
  # of the same session begins from them (R40: 1,438, 2,887 and 5,441
  # violations after three stops). The net joins the list and the flow
  # routes again in a new session, from the edited database.
  puts "PATCH: route $try stopped on $pin_name without an access point, its net $name added to the list"
  set nets_file [open $nets_list a]
  puts $nets_file $name
  close $nets_file
  set settings_file [open $settings w]
  puts $settings_file "set route_try [expr {$try + 1}]"
  close $settings_file
  puts "PATCH: pass $pass, route again in a new session"
  exit 1
}

# ANTENNAS
# As in the flow's detailed route: one repair and a new route
if {[repair_antennas]} {
  detailed_route {*}$route_args
  lassign [drc_nets $drc_report] left_count left
  if {$left_count} {
    puts "PATCH: pass $pass left $left_count routing violations, on nets [join $left {, }]"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_patch_${pass}_antennas.log
if {![design_is_routed]} {
  utl::error FLW 984 "PATCH: the design has unrouted nets after the patch"
}

# FILLERS AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_6_patch_${pass}.odb
puts "PATCH: pass $pass done at route $try"
