# SCAN CHAINS
# Scan flops are grouped by the clock root that they hang on, the chains
# are shared among the roots by flop count, and each root's flops are cut
# into vertical stripes, one chain a stripe. A chain runs north along the
# west half of its stripe and back south along the east half, so that it
# starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]

proc clock_root {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend flops [clock_root [$inst findITerm CLK]] [list $x $y $inst]
}

set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set total 0
dict for {root members} $flops { incr total [llength $members] }

# One chain for each root, then the rest by largest remainder
set shares {}
set given 0
dict for {root members} $flops {
  set exact [expr {double($chain_count - [dict size $flops]) * [llength $members] / $total}]
  dict set shares $root [expr {1 + int($exact)}]
  dict set remainders $root [expr {$exact - int($exact)}]
  incr given [expr {1 + int($exact)}]
}
foreach root [lmap pair [lsort -real -decreasing -index 1 [lmap {key value} $remainders {list $key $value}]] {lindex $pair 0}] {
  if {$given >= $chain_count} break
  dict incr shares $root
  incr given
}

set chains {}
dict for {root members} $flops {
  set share [dict get $shares $root]
  set members [lsort -integer -index 0 $members]
  set size [expr {int(ceil(double([llength $members]) / $share))}]
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set part [lrange $members [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set half [expr {[llength $part] / 2}]
    set north [lsort -integer -index 1 [lrange $part 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $part $half end]]
    lappend chains [lmap member [concat $north $south] {lindex $member 2}]
  }
}

# CHAIN ENDS
# The regional gates' enable flops stand fixed beside the clock root and are
# clocked there, ahead of every leaf. A chain that starts or ends on one
# makes it a port register far from the others' clock arrival, so each
# goes inside its chain, after the flop nearest to it.
proc inner_flop {chain inst} {
  lassign [$inst getLocation] x y
  set best 0
  set best_distance ""
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    lassign [[lindex $chain $position] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  return [linsert $chain [expr {$best + 1}] $inst]
}

set moved 0
set chains [lmap chain $chains {
  set fixed [lmap inst $chain {expr {[$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]}}]
  set chain [lmap inst $chain {expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}}]
  if {[llength $chain] < 2 && $fixed ne ""} {
    utl::error FLW 950 "Scan chain of [llength $fixed] fixed flops has no leaf-clocked flops for its ends"
  }
  foreach inst $fixed {
    set chain [inner_flop $chain $inst]
    incr moved
  }
  set chain
}]
puts "Scan chains: $moved fixed enable flops inside their chains"

# PORT BUFFERS
# The scan ports come without logic, so each chain end gets a buffer of its
# own beside its pin. Without one, repair left some ports driving or loading
# a flop directly.
set ::tcc_scan_core [$block getCoreArea]
set ::tcc_port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc port_buffer {bterm name} {
  set core $::tcc_scan_core
  set port_master $::tcc_port_master
  set block [ord::get_db_block]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$port_master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$port_master getHeight]))}]
  set inst [odb::dbInst_create $block $port_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $port scan_in_buffer_$index]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output leaves its tie cell for the last flop of the chain
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  set buffer [port_buffer $scan_out scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm Y] connect $port_net
  $scan_out disconnect
  $scan_out connect $port_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
  }
  puts "Scan chain $index: [llength $chain] flops on [clock_root [[lindex $chain 0] findITerm CLK]]"
  incr index
}
global_connect
