# SCAN FLOP SWAP
# scan_replace crashes on this kit, so every logic flop is rebuilt here as
# the scan flop of the same drive and Vt. Until the chains are stitched,
# each scan input takes the flop's own output.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(TCC_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No scan flop for $master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect [dict get $nets QN]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "Scan swap: $swapped flops replaced, [llength $kept] kept off the chains"
foreach name [lsort $kept] {
  puts "  kept $name"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of its clock gates low. In shift mode every
# gate must pass the clock, so each test enable joins scan_en instead.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Scan: $joined clock gate test enables joined to scan_en"
