# Bad input for scripts/check_floorplan.tcl: the placed database with one
# energy buffer moved 6 um east, into the channel between its columns.
#   openroad -no_init -exit tests/cases/moved_macro.tcl
#   TCC_CHECK_DB=build/flow/check/moved_macro.odb openroad -no_init -exit scripts/check_floorplan.tcl
read_db build/flow/results/asap7/tcc/base/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set macro $inst
    break
  }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 6 * [$block getDbUnitsPerMicron]}] $y
$macro setPlacementStatus FIRM

file mkdir build/flow/check
write_db build/flow/check/moved_macro.odb
puts "moved [$macro getName] by 6 um"
