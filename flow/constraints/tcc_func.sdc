source /opt/signoff/sdc.tcl

set core_period 943.4
set daq_period 3125.0

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# CONFIGURATION CLOCK
# The divided clock is defined on the mux after the divider flop, because
# the tree builder fails on a generated clock at a register output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 2 [get_pins u_clocking/u_cfg_mux/u_mux/Y]
# The AXI master runs on the forwarded clock, so its ports count from this pin.
create_generated_clock -name cfg_clk_out -source [get_pins u_clocking/u_cfg_mux/u_mux/Y] \
  -master_clock cfg_clk -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 56.7 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -hold 8.0 [get_clocks {cfg_clk cfg_clk_out}]

# DAQ CLOCK
create_clock -name daq_clk -period $daq_period [get_ports daq_clk]
set_clock_uncertainty -setup 93.8 [get_clocks daq_clk]
set_clock_uncertainty -hold 8.0 [get_clocks daq_clk]

# MODE
# Functional mode: every clock mux selects its functional clock.
set_case_analysis 0 [get_ports scan_mode]
# Sign-off holds the scan enable low in this mode. The flow leaves it free,
# so that shift paths between scan flops also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they carry twice the cell derate.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# LINK INPUTS
set link_inputs [get_ports {energy_valid[*] energy_data[*] tag_valid[*] tag_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 380.0 $link_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $link_inputs

# LEVEL-1 ACCEPT
set_input_delay {*}[at_mean_arrival core_clk] -max 470.0 [get_ports l1a]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports l1a]

# PRIMITIVE OUTPUTS
set primitive_outputs [get_ports {prim_valid[*] prim_data[*] prim_tower[*] prim_crossing[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 425.0 $primitive_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $primitive_outputs

# AXI4-LITE
# The AXI outputs have no budget of their own. The master samples them on
# cfg_clk_out, so they get the 1.04 ns of the inputs.
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                           s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                            s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival cfg_clk_out] -max 1040.0 $axi_inputs
set_input_delay {*}[at_mean_arrival cfg_clk_out] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival cfg_clk_out] -max 1040.0 $axi_outputs
set_output_delay {*}[at_mean_arrival cfg_clk_out] -min 0.0 $axi_outputs

# DAQ OUTPUTS
set daq_outputs [get_ports {daq_valid daq_last daq_data[*]}]
set_output_delay {*}[at_mean_arrival daq_clk] -max 1560.0 $daq_outputs
set_output_delay {*}[at_mean_arrival daq_clk] -min 0.0 $daq_outputs

# SCAN PORTS
# With the scan enable free in the flow, the scan inputs and outputs are
# timed on core_clk, so that the paths through the chains stay constrained.
# scan_en only changes in shift mode, between shift and capture, so its
# budget is a tenth of the period against the other scan ports' 300 ps.
set_input_delay {*}[at_mean_arrival core_clk] -max 100.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 300.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 300.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# Resets are asserted asynchronously and released through synchronizers,
# so their inputs get a bound instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] $core_period
set_max_delay -ignore_clock_latency -from [get_ports daq_rst_n] $daq_period
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n daq_rst_n}]

# DAQ CROSSING
# The readout FIFO crosses with Gray pointers and two-stage synchronizers.
# Its paths are bounded to one core period to limit pointer skew.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks daq_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks daq_clk] -to [get_clocks core_clk] $core_period
# Crossing paths have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks daq_clk]
set_false_path -hold -from [get_clocks daq_clk] -to [get_clocks core_clk]
