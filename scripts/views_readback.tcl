# Run as: TCC_READBACK_SIDE=block|model TCC_READBACK_CORNER=slow|fast TCC_READBACK_VIEWS=<views folder>
#   make sta-script SCRIPT=scripts/views_readback.tcl FLOW_WORK=<build folder>
# Both sides get the same boundary constraints: clocks at the ports, zero
# port delays, ideal drive, 10 fF loads and the 5% derates, so that a
# port's slack is its requirement against the clock at the clock port.
source $::env(SCRIPTS_DIR)/util.tcl
set side $::env(TCC_READBACK_SIDE)
set corner $::env(TCC_READBACK_CORNER)
set ::env(CORNERS) $corner
set views $::env(TCC_READBACK_VIEWS)
set name [dict get {slow ss fast ff} $corner]

set core_inputs {energy_valid[0] energy_data[0] energy_data[319] tag_valid[7] tag_data[447] l1a}
set axi_inputs {s_axi_awaddr[0] s_axi_wdata[31] s_axi_arvalid}
set core_outputs {prim_valid[0] prim_data[47]}
set daq_outputs {daq_valid daq_last daq_data[0] daq_data[63]}
set axi_outputs {s_axi_rdata[0] s_axi_rvalid s_axi_awready}

# DESIGN
if {$side eq "block"} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  set cfg_root [get_pins u_clocking/u_cfg_mux/u_mux/Y]
} else {
  read_lef $::env(TECH_LEF)
  read_lef $views/tcc_top.lef
  read_liberty $views/tcc_top_$name.lib

  set master [[ord::get_db] findMaster tcc_top]
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set port [$mterm getName]
    set index -1
    regexp {^(\w+)\[(\d+)\]$} $port -> port index
    dict set directions $port [string tolower [$mterm getIoType]]
    if {![dict exists $widths $port] || $index > [dict get $widths $port]} {
      dict set widths $port $index
    }
  }
  set declarations {}
  set connections {}
  dict for {port high} $widths {
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    lappend declarations "  [dict get $directions $port] $range$port;"
    lappend connections "    .$port\($port\)"
  }
  set top_file $::env(OBJECTS_DIR)/tcc_readback_$name.v
  set file [open $top_file w]
  puts $file "module tcc_readback ([join [dict keys $widths] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  tcc_top u_tcc (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $top_file
  link_design tcc_readback
  set cfg_root ""
}

# BOUNDARY CONSTRAINTS
create_clock -name core_clk -period 943.4 [get_ports core_clk]
create_clock -name daq_clk -period 3125.0 [get_ports daq_clk]
if {$cfg_root ne ""} {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 $cfg_root
  create_generated_clock -name cfg_clk_out -source $cfg_root -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]
} else {
  create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_ports cfg_clk_out]
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}
set_load 10.0 [all_outputs]
set_input_delay 0 -clock core_clk [get_ports $core_inputs]
set_input_delay 0 -clock cfg_clk_out [get_ports $axi_inputs]
set_output_delay 0 -clock core_clk [get_ports $core_outputs]
set_output_delay 0 -clock daq_clk [get_ports $daq_outputs]
set_output_delay 0 -clock cfg_clk_out [get_ports $axi_outputs]
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# PORTS
proc figure {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} { return "none" }
  return [format %.1f $value]
}

foreach port [concat $core_inputs $axi_inputs $core_outputs $daq_outputs $axi_outputs] {
  set object [get_ports $port]
  puts [format "readback %s %s %-18s setup %8s hold %8s" $side $name $port \
    [figure [get_property $object slack_max]] [figure [get_property $object slack_min]]]
}

# CLOCK LATENCY
# Block: the earliest and latest arrival of the rising edge at any register
# clock pin. Model: the clock tree path arcs of the Liberty.
foreach clock {core_clk daq_clk} {
  if {$side eq "block"} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      set min [get_property $pin arrival_min_rise]
      set max [get_property $pin arrival_max_rise]
      if {![string match -nocase *inf* $min]} { lappend early $min }
      if {![string match -nocase *inf* $max]} { lappend late $max }
    }
    set early [figure [tcl::mathfunc::min {*}$early]]
    set late [figure [tcl::mathfunc::max {*}$late]]
  } else {
    set source [open $views/tcc_top_$name.lib]
    set text [read $source]
    close $source
    regexp "pin\\(\"$clock\"\\).*?min_clock_tree_path;.*?cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"" $text -> early
    regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path;.*?cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"" $text -> late
    set early [figure $early]
    set late [figure $late]
  }
  puts [format "readback %s %s %-18s early %8s late %8s" $side $name ${clock}_latency $early $late]
}

# ABSTRACT
# Pins by interface, side and layer, and the obstructed layers
if {$side eq "model"} {
  set width [$master getWidth]
  set height [$master getHeight]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    regexp {^([a-z]+)} [$mterm getName] -> group
    if {$group eq "s"} { set group s_axi }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
        dict incr sides "$group $edge $layer"
      }
    }
  }
  dict for {key count} $sides {
    puts "readback model pins $key $count"
  }
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  puts "readback model obstructions [lsort -unique $layers]"
}
puts "readback $side $name done"
