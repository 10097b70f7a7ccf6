# Detailed route of the nets on a non-default rule alone, as a check of the
# rule's shapes: every other signal net loses its guides and is made
# special, so that the router leaves it out. Its pins stay as obstacles,
# its wires are absent. Run with the flow's environment:
#   TCC_DRT_DB=GRT_DB TCC_DRT_OUT=PREFIX TCC_DRT_ITER=20 make --no-print-directory \
#     sta-script SCRIPT=runs/r33_release/tree_route.tcl NUM_CORES=2
read_db $::env(TCC_DRT_DB)
set block [ord::get_db_block]
set kept 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getNonDefaultRule] ne "NULL"} { incr kept; continue }
  $net clearGuides
  $net setSpecial
  incr held
}
puts "DRTCLOCK nets routed $kept, held $held"
detailed_route -output_drc $::env(TCC_DRT_OUT).rpt -verbose 1 -droute_end_iter $::env(TCC_DRT_ITER)
set count 0
set f [open $::env(TCC_DRT_OUT).rpt]
foreach line [split [read $f] "\n"] { if {[string match "*violation type*" $line]} { incr count } }
close $f
puts "DRTCLOCK violations $count"
write_db $::env(TCC_DRT_OUT).odb
exit
