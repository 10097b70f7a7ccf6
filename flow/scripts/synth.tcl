# Clock gates in place of hold multiplexers: every group of eight or more
# flops with one enable gets an ICG ahead of flop mapping. The test enable
# is tied low here and joined to scan_en after the floorplan.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx2_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
