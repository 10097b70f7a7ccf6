source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# POST-ECO PATCH
# The ECO's first pass decides its patches on the router's extraction and
# then routes every net again; that route moved hold by up to 9 ps and
# slews by up to 70 ps after the decisions (R24: hold -4.3 ps at FF on three
# scan inputs, one clock pin at 63.8 ps at TT, 19 signal pins over 320 ps at
# SS), and no pass after it adds cells. This stage mends what stands after
# the ECO in a few passes, each on a new extraction of the database before
# it, with few edits:
#   - cells on paths under the setup margin take the fastest flavour, as in
#     the ECO;
#   - a signal driver whose loads read over TCC_PATCH_SLEW takes a larger
#     drive strength of the same cell and flavour, the smallest that brings
#     its loads under the aim as timed on the net's extracted wires; if none
#     does, the loads over the aim also move behind a new buffer at their
#     centre (R24's worst nets had 230 to 270 um of routed wire and 150 to
#     200 vias for loads 60 um apart, so that a BUFx24 driver still left
#     443 ps);
#   - a clock leaf buffer whose sinks read over TCC_PATCH_CLOCK_SLEW takes a
#     larger drive strength the same way; if none is enough, a copy of it
#     at their centre takes those sinks, as in the ECO's first pass;
#   - an endpoint under TCC_PATCH_HOLD_AIM at the fast corner gets a delay
#     cell ahead of it, as in the ECO's first pass;
#   - an AXI input under TCC_PATCH_SHIFT_HOLD_AIM in shift at the slow
#     corner gets a delay cell behind its input buffer (see the shift step).
# A new buffer's nets have no extraction within the pass, so the next pass
# reads what it gave. Only the nets whose pins were added, moved or resized
# lose their wires and are routed again, globally in this session and in
# detail in sessions of their own (eco_patch_route.tcl); every other wire
# stays.
#
# Each pass runs the script three times: TCC_PATCH_STEP=extract writes the
# extraction of the pass's input in a session of its own (see
# eco_extract.tcl for why); TCC_PATCH_STEP=shift, with the slow corner
# alone, chooses the shift-mode delay cells and writes them to a list;
# TCC_PATCH_STEP=patch reads all three, makes the edits and the global
# route, and writes the edited database (5_6_patch_N_edit.odb) with the
# list of nets taken up (5_6_patch_N_nets.txt). The route sessions then
# write the pass's database. Should the detailed router stop on a pin
# without an access point (DRT-1231), the pin's net joins the list and a
# new session routes the edited database again, since a route after the
# stop in the same session began from the stopped route's shapes (R40).
# Pass 1 reads the ECO's database (5_5_eco.odb).
set step $::env(TCC_PATCH_STEP)
set pass $::env(TCC_PATCH_PASS)
set input [expr {$pass == 1 ? "5_5_eco.odb" : "5_6_patch_[expr {$pass - 1}].odb"}]
set spef 5_6_patch_${pass}_before.spef
read_db $::env(RESULTS_DIR)/$input
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$spef
  exit
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TCC_FLOW_DIR)/scripts/clock_balance.tcl
source $::env(TCC_FLOW_DIR)/scripts/slew_split.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_edit.tcl
source $::env(TCC_FLOW_DIR)/scripts/eco_clock.tcl
source $::env(TCC_FLOW_DIR)/scripts/route_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_list $::env(RESULTS_DIR)/5_6_patch_${pass}_shift.txt

# AXI INPUT HOLD IN SHIFT
# In shift mode the tester drives the AXI inputs on scan_clk with the
# budget counted from the register nearest the mean scan_clk arrival, and
# the configuration registers that take them sit on the configuration root,
# which the ECO's shift alignment delays (R27 at sign-off, SS: s_axi_wstrb[0]
# -4.3 ps, s_axi_awaddr[2] +0.4, [5] +5.6, s_axi_wstrb[1] +7.4). The func
# session below mixes two corners and does not load these constraints, so
# this step reads them with the slow corner alone (the stage runs it with
# CORNERS = slow), on the pass's extraction. The SPEF is read before the
# SDC, since the SDC's port budgets take their reference register from the
# arrivals at hand, and the scan enable is left free with every scan flop's
# SE held at 1 instead, since OpenSTA passes no clock through a clock gate
# whose SE is held at 1 and the reference would then be drawn from the
# ungated registers only. On R27's ECO database this step read the four
# inputs named within 0.1 ps of sign-off on R27's patched one (s_axi_wstrb[0]
# -4.4 ps); the aim leaves room for the new net's wire. An input under
# TCC_PATCH_SHIFT_HOLD_AIM gets the smallest delay cell of
# TCC_ECO_DELAY_CELLS that brings it to the aim, behind its input buffer so
# that only paths from the port slow down; the patch step places it and
# routes it, and reads func setup through it. The new net has no extraction
# within the pass, so the next pass reads what it gave.
if {$step eq "shift"} {
  if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 987 "PATCH: the shift step reads one corner, not $::env(CORNERS)"
  }
  read_spef $::env(RESULTS_DIR)/$spef
  set shift_sdc $::env(OBJECTS_DIR)/tcc_shift_patch.sdc
  shift_sdc_copy $::env(TCC_SHIFT_SDC_FILE) $shift_sdc PATCH
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set aim $::env(TCC_PATCH_SHIFT_HOLD_AIM)
  set delay_cells [get_lib_cells $::env(TCC_ECO_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set chosen_list {}
  set index 0
  foreach port [lsort [lmap object [get_ports -filter "direction == input" {s_axi_*}] { get_full_name $object }]] {
    set pin [get_ports $port]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || [string match -nocase *inf* $slack] || $slack >= $aim} continue
    # behind the input buffer where the port drives one buffer alone
    set net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer_inst [[lindex $loads 0] getInst]
      foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    }
    lassign [split_mean $loads] x y
    incr index
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell [lindex $::env(TCC_ECO_DELAY_CELLS) 0] \
      -net [sta::find_net [$net getName]] -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name shift_trial_$index -net_name shift_trial_net_$index]]
    set chosen [[$cell getMaster] getName]
    foreach master [lrange $::env(TCC_ECO_DELAY_CELLS) 1 end] {
      if {[get_property $pin slack_min] >= $aim} break
      replace_cell [$cell getName] $master
      set chosen $master
    }
    set now [get_property $pin slack_min]
    puts [format "PATCH: shift hold %-20s %6.1f ps, %s on %s (%d loads), now %6.1f ps (setup %.1f ps)" \
      $port $slack $chosen [$net getName] [llength $loads] $now [get_property $pin slack_max]]
    if {$now < $aim} {
      puts "PATCH: shift hold $port stays under the aim with the largest delay cell"
    }
    lappend chosen_list [list $port [$net getName] $chosen]
  }
  set target [open $shift_list w]
  foreach entry $chosen_list { puts $target $entry }
  close $target
  puts "PATCH: pass $pass, [llength $chosen_list] AXI inputs under the shift hold aim of $aim ps"
  exit
}
if {![file exists $shift_list]} {
  utl::error FLW 989 "PATCH: no list $shift_list from the shift step"
}
set shift_file [open $shift_list]
set shift_entries [lsearch -all -inline -not [split [read $shift_file] "\n"] {}]
close $shift_file

# The extraction goes first, as in the shift step
read_extraction $::env(RESULTS_DIR)/$spef
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]
# The AXI ports stay out of the hold patch as in the ECO: with both corners
# in one session, cfg_clk_out's latency mixes them
set axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $axi_ports
set_false_path -hold -to $axi_ports

timing_line PATCH $pass "before the patch"

# SETUP
# The edits of the pass before can cost setup: in R32 the first pass took
# the control tap's leaves later and left the enable register of the
# alignment gate at -8.7 ps. Cells on the paths under the margin take the
# fastest flavour, as in the ECO.
set swapped [setup_swaps PATCH $pass [list read_extraction $::env(RESULTS_DIR)/$spef]]
split_report "before patch pass $pass" $::env(TCC_PATCH_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW) $::env(TCC_PATCH_SLEW)

# CLOCK BALANCE
# The ECO's full new route moves the leaves again: in R31 the primitive
# outputs' leaves of the second builder tap came 15 to 20 ps earlier than
# the ECO had read them, after their neighbours took delay buffers and
# their parent net lost load. Each pass walks every core_clk tap's tree from
# the top and puts one delay buffer ahead of the highest buffer or gate
# whose earliest sink comes more than the aim before the latest core_clk
# sink and whose latest sink stays at or before it with the buffer, as long
# as the paths that its sinks launch keep the ECO's setup margin beyond the
# buffer's delay, since the patch repairs no setup. Only the new buffer's nets are
# routed, so the next pass reads what it gave.
#
# The buffer goes ahead of the branch only where the branch is the one load
# of its input net. Where that net drives siblings as well, the buffer goes
# behind the branch and takes all of the branch's loads, so that the
# parent net keeps its pins and its wires: a new load on it takes up its
# whole route, and the route that the incremental router gives it among
# the standing wires is longer. In R42 the first pass put a delay buffer
# ahead of one branch of clock_gate_tap_ctrl_0_net (12 loads over 118 x 69
# um); the net's wire went from 344.6 to 442.8 um, the stage behind it
# from 124.5 to 165.0 ps, and with it the latest core_clk sink and every
# sibling branch, pass after pass. Behind the branch, the branch's own net
# is routed again instead, so a branch whose net spans more than
# TCC_PATCH_BALANCE_SPAN (um, half perimeter of its pins' box) is not
# buffered there; its children are tried instead. A buffer behind the
# branch moves its sinks by about the branch's own delay into one pin, not
# by a delay buffer's, so such a branch needs TCC_PATCH_BEHIND_STEP of room.
proc net_span {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# "input" for a buffer ahead of the branch, "output" for one behind it, or
# "" where neither keeps an inner tree net's wires
proc balance_side {pin} {
  set net [$pin getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 1 && ![llength [$net getBTerms]]} { return input }
  set out [output_net [$pin getInst]]
  if {$out eq "NULL" || [net_span $out] > $::env(TCC_PATCH_BALANCE_SPAN)} { return "" }
  return output
}
proc clock_children {inst} {
  set children {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] || ([string match ICG* $master] && [[$load getMTerm] getName] eq "CLK")} {
        lappend children $load
      }
    }
  }
  return $children
}

# The worst setup slack of the paths that the clock pins launch
proc launch_slack {clock_pins} {
  set worst 1e9
  foreach clock_pin $clock_pins {
    foreach pin [get_pins -quiet -of_objects [$clock_pin instance] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ![string match -nocase *inf* $slack]} { set worst [expr {min($worst, $slack)}] }
    }
  }
  return $worst
}

proc early_branches {pin latest aim step {headroom 0}} {
  set inst [$pin getInst]
  set sinks [clocked_below $inst]
  set range [arrival_range $sinks]
  if {$range eq ""} { return {} }
  lassign $range first mean last
  if {$first > $latest - $aim} { return {} }
  set slack [launch_slack $sinks]
  set side [balance_side $pin]
  set need [expr {$side eq "output" ? max($step, $::env(TCC_PATCH_BEHIND_STEP)) : $step}]
  if {$last + $need + $headroom <= $latest && $slack >= $need + $::env(TCC_ECO_SETUP_MARGIN) && $side ne ""} {
    puts [format "PATCH: clock balance, %s sinks %.1f to %.1f ps, launch setup %.1f ps, a delay buffer %s" \
      [$inst getName] $first $last $slack [expr {$side eq "input" ? "ahead" : "behind"}]]
    set room [expr {min($latest - $last, $slack - $::env(TCC_ECO_SETUP_MARGIN))}]
    return [list [list [$inst getName] [[$pin getMTerm] getName] [get_full_name [lindex $sinks 0]] $room $side]]
  }
  if {$side eq "" && $last + $step + $headroom <= $latest && $slack >= $step + $::env(TCC_ECO_SETUP_MARGIN)} {
    puts [format "PATCH: clock balance, %s sinks %.1f to %.1f ps, its input net has siblings and its own spans %.1f um, its children are tried" \
      [$inst getName] $first $last [net_span [output_net $inst]]]
  }
  set found {}
  foreach child [clock_children $inst] {
    lappend found {*}[early_branches $child $latest $aim $step $headroom]
  }
  return $found
}

# The full balance runs in the first pass only. In R32 the first pass brought
# core_clk's skew to 75.9 ps at SS and 79.7 ps at FF; the second, on the
# first one's route, put delay buffers ahead of 17 more branches, and the
# third read the latest sink at 421.8 ps (405.7 before the second) and
# chose 85.
#
# The later passes balance only the branches whose earliest sink comes more
# than TCC_PATCH_LATE_SKEW_AIM before the latest, and only where the latest
# sink of the branch stays a second step clear of the latest with the
# buffer, as room for its routed wire. In R35 one register,
# u_xbar/tower_strips[287], alone behind the tree step's clock_split_90,
# read 354.7 ps at SS against 361.3 ps for the next sinks and set the skew
# at 82.5 ps; its launched paths read 68.6 ps of setup slack on the final
# database, and the first pass gave its branch no buffer.
set balance_groups [tree_groups]
set balance_latest [lindex [arrival_range [concat {*}[lmap group $balance_groups { lindex $group 1 }]]] 2]
set balance_pins {}
set balance_step $::env(TCC_CLOCK_BALANCE_STEP)
foreach group $balance_groups {
  set tap [lindex $group 0]
  if {$pass == 1} {
    lappend balance_pins {*}[early_branches [$tap findITerm A] $balance_latest $::env(TCC_PATCH_LEAF_SKEW_AIM) $balance_step]
  } else {
    lappend balance_pins {*}[early_branches [$tap findITerm A] $balance_latest $::env(TCC_PATCH_LATE_SKEW_AIM) $balance_step $balance_step]
  }
}
puts [format "PATCH: pass %d, latest core_clk sink %.1f ps, %d branches take a delay buffer" $pass $balance_latest \
  [llength $balance_pins]]

# DRIVE STRENGTHS
# The larger drive strengths of a cell: same function name and flavour
# (BUFx2_ASAP7_75t_R to BUFx3, BUFx4, BUFx4f, ... _R), from the smallest,
# leaving out the flow's cells not to use
proc larger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base size fast flavour]} { return {} }
  set width [[$inst getMaster] getWidth]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {$other eq $name || ![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other]} continue
      if {[$master getWidth] < $width} continue
      set skip 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other]} { set skip 1 }
      }
      if {$skip || [get_lib_cells -quiet */$other] eq ""} continue
      lappend found [list $other [$master getWidth]]
    }
  }
  lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}
# The worst slew over a net's pins, the driver's output with its loads,
# and over the driver's own inputs. The driver's output counts as well:
# sign-off checks every pin, and on R34 a hold buffer (HB4xp67) into a
# macro's write data pin read 323.7 ps at its output and 244.0 ps at the
# macro, so that a measure over the loads alone never saw it.
proc loads_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set worst [expr {max($worst, [split_slew $iterm])}] }
  }
  return $worst
}
proc inputs_slew {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set worst [expr {max($worst, [split_slew $iterm])}] }
  }
  return $worst
}
# Resizes the driver of a net until its loads read under the aim; keeps the
# largest size that helps if none reaches it. A size that takes the
# driver's own inputs over the input aim is not used. Returns the sizes.
proc resize_for_slew {driver aim input_aim} {
  set inst [$driver getInst]
  set net [$driver getNet]
  set original [[$inst getMaster] getName]
  set best $original
  set best_slew [loads_slew $net]
  foreach master [larger_masters $inst] {
    replace_cell [$inst getName] $master
    set slew [loads_slew $net]
    if {[inputs_slew $inst] > $input_aim || $slew >= $best_slew} continue
    set best $master
    set best_slew $slew
    if {$slew <= $aim} break
  }
  if {[[$inst getMaster] getName] ne $best} { replace_cell [$inst getName] $best }
  list $original $best $best_slew
}

# ROUTING VIOLATIONS BEFORE THE PASS
set previous_drc $::env(REPORTS_DIR)/[expr {$pass == 1 ? "5_4_eco_drc.rpt" : "5_6_patch_[expr {$pass - 1}]_drc.rpt"}]
if {![file exists $previous_drc]} {
  utl::error FLW 986 "PATCH: no routing report $previous_drc from the route before"
}
lassign [drc_nets $previous_drc] inherited_count inherited
puts "PATCH: pass $pass, $inherited_count routing violations before it, on [llength $inherited] nets"

set sizes [dict create]
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# ROUTING ALONG OBSTRUCTIONS
# A block obstruction that ends inside a gcell (the PLL keep-out, M1 to M4,
# ends at y = 27.16 um in the gcell row 26.79 to 27.36 um) leaves that
# gcell row part of its capacity, and the global router gives it to the
# nets that the patch routes again. In R31 it kept net37052 on M4 in that
# row, and the detailed router's vias up to M3 there came 15 nm from the
# keep-out (two M3 spacing violations), through three routes of the net,
# a fourth with its load moved four rows up, and a fifth with the row's
# capacity adjusted to zero on M2 to M4 (the region adjustment left M4
# open there; why was not traced). For the global route only, each such
# obstruction gets a copy on its layer grown up and down to the gcell
# rows' boundaries that enclose it; the copies are removed again before the
# detailed route, so that the pins in the first row above the keep-out
# keep their access (257 nets of R31's ECO database have wire within
# 0.24 um above it). The sides are not grown: no violation was seen there,
# and a grown side would cut the global router off from the pins in the
# gcell column beside it. The cell moves below measure from the block's
# own obstructions, not from these copies. In a
# scratch session on R31's ECO database with f43fba3's stage, the grown
# obstruction kept net37052 on M4 at 29.64 to 30.21 um.
proc gcell_bounds {lines low high} {
  set below [lindex $lines 0]
  set above [lindex $lines end]
  foreach line $lines {
    if {$line <= $low} { set below $line }
    if {$line >= $high} { set above $line; break }
  }
  list $below $above
}
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
  utl::error FLW 979 "PATCH: the database before the patch has no gcell grid"
}
set grid_y [$gcell_grid getGridY]
set grown_obstructions {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} continue
  set box [$obstruction getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  lassign [gcell_bounds $grid_y [$box yMin] [$box yMax]] y_min y_max
  if {$y_min == [$box yMin] && $y_max == [$box yMax]} continue
  lappend grown_obstructions [odb::dbObstruction_create $block [$box getTechLayer] $x_min $y_min $x_max $y_max]
  puts [format "PATCH: obstruction on %s grown for the global route from %s to %s um" \
    [[$box getTechLayer] getName] \
    [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] " "] \
    [join [lmap value [list $x_min $y_min $x_max $y_max] { expr {double($value) / $dbu} }] " "]]
}
remove_fillers
# The incremental global route follows the edits through the router's
# callbacks on the database, so it must start before them, in this session.
# Started in a new session on the edited database of a trial on ORFS's gcd,
# it left a new net without guides and an edited net with its old ones.
global_route -start_incremental

# Clock balance: a delay buffer ahead of each early branch, at its buffer.
# The balancing step is a BUFx2's delay into a small load; ahead of a tap
# or a large buffer the cell delays more, so a larger drive strength is
# taken until the branch's sinks move by no more than the room that the
# latest sink and the launch setup leave. The delay is read on the cell's
# pin loads, since its new nets have no extraction yet.
set leaf_cells 0
foreach entry $balance_pins {
  lassign $entry name pin_name sink_name room side
  set branch [$block findInst $name]
  set pin [$branch findITerm $pin_name]
  set sink [get_pins $sink_name]
  set before [get_property $sink arrival_max_rise]
  lassign [$branch getLocation] x y
  incr leaf_cells
  if {$side eq "output"} {
    # Behind the branch: a buffer of the branch's own cell (a tree buffer of
    # the tree builder's smallest size behind a gate or a delay cell) takes
    # the branch's loads, so the branch drives the buffer's input alone and
    # the sinks move by about the branch's delay into that one pin. The new
    # nets have no extraction, so the shift is read from the branch's input
    # to the buffer's input; no size is chosen by it.
    set master [[$branch getMaster] getName]
    if {![string match BUF* $master]} { set master [lindex $::env(CTS_BUF_LIST) 0] }
    set out [output_net $branch]
    set loads [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? [sta_pin $iterm] : [continue]} }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [sta::find_net [$out getName]] \
      -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name patch_clock_delay_${pass}_$leaf_cells -net_name patch_clock_delay_net_${pass}_$leaf_cells]]
    set at_buffer [pin_arrival [$buffer findITerm A]]
    set at_branch [pin_arrival $pin]
    if {$at_buffer eq "" || $at_branch eq ""} {
      utl::error FLW 974 "PATCH: clock balance, no arrival at $name or at [$buffer getName]"
    }
    puts [format "PATCH: clock balance, %s behind %s (%d loads, %.1f um), its sinks about %.1f ps later (room %.1f ps)" \
      $master $name [llength $loads] [net_span [output_net $buffer]] [expr {$at_buffer - $at_branch}] $room]
    continue
  }
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(TCC_CLOCK_DELAY_BUFFER) \
    -net [sta::find_net [[$pin getNet] getName]] -load_pins [list [sta_pin $pin]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_clock_delay_${pass}_$leaf_cells -net_name patch_clock_delay_net_${pass}_$leaf_cells]]
  set shift [expr {[get_property $sink arrival_max_rise] - $before}]
  foreach master [larger_masters $buffer] {
    if {$shift <= $room} break
    replace_cell [$buffer getName] $master
    set shift [expr {[get_property $sink arrival_max_rise] - $before}]
  }
  puts [format "PATCH: clock balance, %s ahead of %s, its sinks %.1f ps later (room %.1f ps)" \
    [[$buffer getMaster] getName] $name $shift $room]
}

# Signal slew: the drivers of nets with a load over the aim; the loads
# still over it move behind a buffer at their centre, unless that centre
# is within TCC_PATCH_SPLIT_NEAR (um) of the driver
set resized {}
set splits 0
foreach entry [split_candidates 1e9 1e9 $::env(TCC_PATCH_SLEW)] {
  lassign $entry net driver over loads clock
  if {$clock} continue
  set before [loads_slew $net]
  lassign [resize_for_slew $driver $::env(TCC_PATCH_SLEW) $::env(TCC_PATCH_SLEW)] original best slew
  puts [format "PATCH: slew %-40s %-28s %6.1f ps, %s %6.1f ps" [$net getName] $original $before $best $slew]
  if {$best ne $original} { lappend resized [[$driver getInst] getName] }
  if {$slew <= $::env(TCC_PATCH_SLEW)} continue
  set over [lmap iterm $loads { expr {[split_slew $iterm] > $::env(TCC_PATCH_SLEW) ? $iterm : [continue]} }]
  lassign [split_mean $over] x y
  lassign [split_centre $driver] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < $::env(TCC_PATCH_SPLIT_NEAR) * $dbu} {
    puts "PATCH: slew [$net getName], loads over the aim centred near the driver, not split"
    continue
  }
  # The buffer stands halfway from the driver to those loads' centre, as a
  # repeater. At their centre it left the wire from the driver as it was:
  # in R33c, net17109 (a BUFx24 into 3 loads over 94 um) had one far load
  # split off in the second pass and again in the third, and sign-off read
  # 551.7 ps at the new buffer's input, behind 289 um of routed wire.
  set x [expr {($x + $driver_x) / 2}]
  set y [expr {($y + $driver_y) / 2}]
  incr splits
  insert_buffer -buffer_cell $::env(TCC_PATCH_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $over {sta_pin $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_split_${pass}_$splits -net_name patch_split_net_${pass}_$splits
  puts "PATCH: slew [$net getName], [llength $over] of [llength $loads] loads behind patch_split_${pass}_$splits"
}
# Signal drivers whose own output reads over the aim while their loads do
# not (a weak cell into a long wire, as R34's hold buffer): a larger size
# first; where none exists or none is enough, the loads move behind a
# TCC_PATCH_SPLIT_BUFFER beside the driver, so that the driver sees the
# buffer's input alone and the buffer drives the wire.
set split_nets [lmap entry [split_candidates 1e9 1e9 $::env(TCC_PATCH_SLEW)] { [lindex $entry 0] getName }]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [llength [$net getBTerms]]} continue
  if {[$net getName] in $split_nets || [split_is_clock $net]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || ![llength $loads] || [split_slew $driver] <= $::env(TCC_PATCH_SLEW)} continue
  set before [split_slew $driver]
  lassign [resize_for_slew $driver $::env(TCC_PATCH_SLEW) $::env(TCC_PATCH_SLEW)] original best slew
  puts [format "PATCH: driver slew %-33s %-28s %6.1f ps, %s %6.1f ps" [$net getName] $original $before $best $slew]
  if {$best ne $original} { lappend resized [[$driver getInst] getName] }
  if {$slew <= $::env(TCC_PATCH_SLEW)} continue
  lassign [split_centre $driver] x y
  incr splits
  insert_buffer -buffer_cell $::env(TCC_PATCH_SPLIT_BUFFER) -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_split_${pass}_$splits -net_name patch_split_net_${pass}_$splits
  puts [format "PATCH: driver slew %s, its %d loads behind patch_split_%d_%d beside it, driver now %.1f ps" \
    [$net getName] [llength $loads] $pass $splits [split_slew $driver]]
}
# Clock sinks: the leaf buffers of sinks over the aim; where no size brings
# them under it, the driver keeps its size and gets a copy after the hold
# patch
set clock_copies {}
foreach entry [split_candidates $::env(TCC_PATCH_CLOCK_SLEW) 1e9 1e9] {
  lassign $entry net driver over loads clock
  if {!$clock} continue
  set before [loads_slew $net]
  lassign [resize_for_slew $driver $::env(TCC_PATCH_CLOCK_SLEW) $::env(TCC_ROUTE_TREE_SLEW)] original best slew
  puts [format "PATCH: clock %-39s %-28s %6.1f ps, %s %6.1f ps" [$net getName] $original $before $best $slew]
  if {$slew > $::env(TCC_PATCH_CLOCK_SLEW)} {
    # no size is enough: the driver keeps its size and is copied
    if {$best ne $original} { replace_cell [[$driver getInst] getName] $original }
    puts "PATCH: clock [$net getName] keeps $original and gets a copy"
    lappend clock_copies [$net getName]
  } elseif {$best ne $original} {
    lappend resized [[$driver getInst] getName]
  }
}
timing_line PATCH $pass "after resizing"

# Hold: the smallest delay cell that brings the endpoint to the aim
set delay_cells [get_lib_cells $::env(TCC_ECO_DELAY_CELLS)]
unset_dont_use $delay_cells
set hold_cells [hold_delay_cells [hold_endpoints $::env(TCC_PATCH_HOLD_AIM)] $::env(TCC_PATCH_HOLD_AIM) patch_hold_$pass PATCH]

# Shift hold on the AXI inputs: the delay cells chosen by the shift step;
# func setup through each is read here, where the func constraints stand
set shift_cells 0
foreach entry $shift_entries {
  lassign $entry port name master
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "PATCH: shift hold $port, no net $name"
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  lassign [split_mean $loads] x y
  incr shift_cells
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [sta::find_net $name] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name patch_shift_${pass}_$shift_cells -net_name patch_shift_net_${pass}_$shift_cells]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set buffer_out [sta_pin $iterm] }
  }
  puts [format "PATCH: shift hold %-20s %s (%s) behind %s, func setup through it %.1f ps" \
    $port [$buffer getName] $master $name [get_property $buffer_out slack_max]]
}
set_dont_use $delay_cells
timing_line PATCH $pass "after the hold patch (new nets unextracted)"

# Port registers: from the second pass on, after the first pass's balance,
# a core_clk port register clocked more than TCC_PATCH_PORT_SKEW_AIM (ps)
# after the mean of core_clk's port registers moves to a copy of its leaf
# driver. In R32b sign-off read u_map/load_data[6] 48.8 ps after the mean
# (limit 47.2 ps), behind a leaf of 11 loads whose stage took 88 ps.
set port_late {}
if {$pass > 1} {
  set skipped {}
  foreach port [get_ports $::env(TCC_ECO_PORT_SKIP)] { dict set skipped [get_full_name $port] 1 }
  set inputs [lmap port [all_inputs] { expr {[dict exists $skipped [get_full_name $port]] ? [continue] : $port }}]
  set outputs [lmap port [all_outputs] { expr {[dict exists $skipped [get_full_name $port]] ? [continue] : $port }}]
  set port_clocks {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set clock [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    if {$clock eq "" || [lsearch -exact [lmap c [get_property $clock clocks] { get_property $c name }] core_clk] < 0} continue
    set time [get_property $clock arrival_max_rise]
    if {$time ne "" && ![string match -nocase *inf* $time]} { dict set port_clocks [get_full_name $clock] [list $clock $time] }
  }
  set port_mean [expr {[tcl::mathop::+ 0 {*}[lmap entry [dict values $port_clocks] { lindex $entry 1 }]] / max(1, [dict size $port_clocks])}]
  dict for {name entry} $port_clocks {
    lassign $entry clock time
    if {$time - $port_mean <= $::env(TCC_PATCH_PORT_SKEW_AIM)} continue
    set iterm [sta::sta_to_db_pin $clock]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    dict lappend port_late [[$iterm getNet] getName] $iterm
    puts [format "PATCH: port register %s clocked %.1f ps after the mean of %d core_clk port registers (%.1f ps)" \
      $name [expr {$time - $port_mean}] [dict size $port_clocks] $port_mean]
  }
}

# Clock copies: the sinks over the aim, and the late port registers, move
# to a copy of the leaf driver
set copies 0
dict for {name over} $port_late {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq ""} continue
  set copy patch_clock_${pass}_[expr {$copies + 1}]
  set moved [clock_copy $driver $loads $over $copy]
  if {!$moved} continue
  incr copies
  puts "PATCH: clock $name, $moved of [llength $loads] sinks to $copy for port skew"
}
foreach name $clock_copies {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set over [lmap iterm $loads { expr {[split_slew $iterm] > $::env(TCC_PATCH_CLOCK_SLEW) ? $iterm : [continue]} }]
  set copy patch_clock_${pass}_[expr {$copies + 1}]
  set moved [clock_copy $driver $loads $over $copy]
  if {!$moved} continue
  incr copies
  puts "PATCH: clock $name, $moved of [llength $loads] sinks to $copy"
}
global_connect
puts [format "PATCH: pass %d, %d drivers resized, %d signal splits, %d delay cells, %d shift delay cells, %d clock copies, %d clock delay buffers" \
  $pass [llength $resized] $splits $hold_cells $shift_cells $copies $leaf_cells]

set output_db 5_6_patch_${pass}.odb
if {![llength $resized] && !$splits && !$hold_cells && !$shift_cells && !$leaf_cells && !$copies && !$inherited_count} {
  puts "PATCH: pass $pass, nothing to patch beyond $swapped flavour swaps"
  foreach obstruction $grown_obstructions { odb::dbObstruction_destroy $obstruction }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/$output_db
  exit
}

# CELLS BESIDE AN OBSTRUCTION
# A cell of a net that the route before left with violations, standing in
# the rows within TCC_PATCH_OBSTRUCTION_GAP (um) above or below a block
# obstruction, moves away from it by whole rows and is legalized with the
# new cells, and its nets are routed again. In R31 the ECO's route left two
# M3 spacing violations of net37052 against the top edge of the PLL
# keep-out, whose load stood in the row right above it, and routes of that
# net alone did not clear them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round($::env(TCC_PATCH_OBSTRUCTION_GAP) * $dbu)}]
set moved_away {}
foreach name $inherited {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [$inst getName] in $moved_away} continue
    set box [$inst getBBox]
    foreach obstruction [$block getObstructions] {
      if {$obstruction in $grown_obstructions} continue
      set edge [$obstruction getBBox]
      if {[$box xMax] <= [$edge xMin] || [$box xMin] >= [$edge xMax]} continue
      set above [expr {[$box yMin] - [$edge yMax]}]
      set below [expr {[$edge yMin] - [$box yMax]}]
      set shift 0
      if {$above >= 0 && $above < $gap} {
        set shift [expr {int(ceil(double($gap - $above) / $row_height)) * $row_height}]
      } elseif {$below >= 0 && $below < $gap} {
        set shift [expr {-int(ceil(double($gap - $below) / $row_height)) * $row_height}]
      }
      if {!$shift} continue
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + $shift}]
      lappend moved_away [$inst getName]
      puts [format "PATCH: %s of %s moved %.2f um away from an obstruction" [$inst getName] $name [expr {double($shift) / $dbu}]]
      break
    }
  }
}

# PLACEMENT
# The new, resized and moved cells are legalized; the others stay locked
set old_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name] && $name ni $resized && $name ni $moved_away} { lappend old_cells $inst }
}
legalize_around $old_cells

# ROUTING
# The nets of every cell that is new, resized or moved lose their wires
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $sizes $name]} {
    lassign [dict get $sizes $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$location ne [$inst getLocation]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
# A net named in the report before gets a new global route as well: one
# of its loads is disconnected and connected again, which marks it for the
# incremental global route
foreach name $inherited {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set touched $name 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
set taken 0
foreach name [dict keys $touched] {
  incr taken [take_up [$block findNet $name]]
}
puts "PATCH: $moved cells moved in legalization, wires of $taken of [dict size $touched] touched nets taken up"
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
# The incremental route writes no congestion report, so its count of gcells
# over capacity reads 0 even where the router warns of congestion (R33c's
# first and third passes): the warning is read from the log as well.
utl::teeStringBegin
set over [end_incremental_route $::env(REPORTS_DIR)/congestion_patch_${pass}.rpt PATCH 0]
set grt_log [utl::teeStringEnd]
if {!$over && [string match *GRT-0115* $grt_log]} {
  puts "PATCH: pass $pass, the incremental global route ended with congestion (GRT-0115) and wrote no report, so the gcells over capacity were not counted"
}
set unguided [unguided_nets [lmap name [dict keys $touched] { $block findNet $name }] PATCH]
foreach obstruction $grown_obstructions { odb::dbObstruction_destroy $obstruction }
puts "PATCH: [llength $grown_obstructions] grown obstructions removed before the detailed route"
if {$unguided} {
  utl::error FLW 981 "PATCH: $unguided nets without guides"
}

# CHECKS
# A cell may change its drive strength within its function and flavour and
# nothing else; the patch adds cells named patch_* only
set changed 0
set added 0
set present 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  if {![dict exists $sizes $name]} {
    if {[regexp {^patch_(hold|split|clock|shift)_} $name]} { incr added; continue }
    puts "PATCH: new instance $name ($master)"
    incr changed
    continue
  }
  incr present
  set old [lindex [dict get $sizes $name] 0]
  if {$old eq $master} continue
  set pattern {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$}
  if {[regsub $pattern $old {\1\2}] ne [regsub $pattern $master {\1\2}] || [lsearch -exact $resized $name] < 0} {
    puts "PATCH: $name changed from $old to $master"
    incr changed
  }
}
set fillers_before 0
dict for {name entry} $sizes {
  if {[string match FILLER* [lindex $entry 0]] || [string match DECAP* [lindex $entry 0]]} { incr fillers_before }
}
if {$present != [dict size $sizes] - $fillers_before} {
  puts "PATCH: [expr {[dict size $sizes] - $fillers_before - $present}] instances fewer"
  incr changed
}
if {$changed} {
  utl::error FLW 985 "PATCH: $changed instances changed more than the patch allows"
}

# ROUTE SESSION INPUTS
write_db $::env(RESULTS_DIR)/5_6_patch_${pass}_edit.odb
set nets_file [open $::env(RESULTS_DIR)/5_6_patch_${pass}_nets.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { puts $nets_file $name }
}
close $nets_file
set settings [open $::env(RESULTS_DIR)/5_6_patch_${pass}_route.tcl w]
puts $settings "set route_try 1"
close $settings
puts "PATCH: pass $pass edited, [llength $resized] drivers resized, $added cells added"
