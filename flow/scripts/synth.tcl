# Register arrays become flops ahead of the synthesis script, which would
# merge their words into wide memory ports and name the bits after the
# merged words. Mapped here, every bit keeps the array index and bit of the
# RTL, so the netlist can be compared register by register.
set ::tcc_arrays_mapped 0
proc synth {args} {
  if {!$::tcc_arrays_mapped} {
    yosys proc
    yosys memory_collect
    yosys memory_map
    set ::tcc_arrays_mapped 1
  }
  yosys synth {*}$args
}

# Clock gates in place of hold multiplexers: every group of eight or more
# flops with one enable gets an ICG ahead of flop mapping. The test enable
# is tied low here and joined to scan_en after the floorplan.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
