# Procs of the patch stage's routes (eco_patch.tcl, eco_patch_route.tcl).
# They stand apart from eco_edit.tcl, whose content is hashed into the ECO
# stage too, so that a change here never runs the ECO again.

# A net's wire is taken up, unless it is a supply net
proc take_up {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { return 0 }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  odb::dbWire_destroy $wire
  return 1
}

# The nets that the router's report names, and the number of violations
# in it. R25's ECO route ended with two M3 spacing violations of one net
# against a macro's obstruction, which 60 iterations had not cleared; the
# patch stage takes up the wires of such nets so that they are routed anew.
proc drc_nets {report} {
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
    foreach token [regexp -all -inline {net:\S+} $line] {
      dict set nets [string range $token 4 end] 1
    }
  }
  close $file
  list $count [dict keys $nets]
}
