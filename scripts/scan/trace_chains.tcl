# Traces every scan chain of a database from scan_out back to scan_in and
# writes the chain table for the shift simulation, and the netlist.
read_db $::env(TCC_DB)
set block [ord::get_db_block]
set table [open $::env(TCC_CHAINS) w]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set on_chain 0
set failed 0
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set inversions 0
  set reached 0
  while {$net ne "NULL" && $length < 100000} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$index\]"] >= 0} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      puts "chain $index: unexpected cell $master ([$inst getName]) on the chain"
      break
    }
  }
  if {!$reached} {
    puts "FAIL chain $index: does not lead back to scan_in\[$index\]"
    incr failed
  }
  incr on_chain $length
  puts $table "$index $length [expr {$inversions % 2}]"
  puts "chain $index: $length flops, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
close $table

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan flops $scan_flops, on chains $on_chain"
if {$scan_flops != $on_chain} {
  puts "FAIL chains: $scan_flops scan flops but $on_chain on the chains"
  incr failed
}
# Physical-only cells carry no logic and have no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(TCC_NETLIST)
if {$failed} { exit 1 }
