source /opt/signoff/sdc.tcl

set scan_period 10000.0

# SCAN CLOCK
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
# In this mode the configuration root carries scan_clk, and it leaves the
# block on cfg_clk_out as a forwarded clock.
create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 300.0 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8.0 [get_clocks cfg_clk_out]

# MODE
# Shift mode: every clock mux selects scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN CHAINS
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and strobes every other port on scan_clk.
set data_inputs [get_ports {energy_valid[*] energy_data[*] tag_valid[*] tag_data[*] l1a
                             s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                             s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set data_outputs [get_ports {prim_valid[*] prim_data[*] prim_tower[*] prim_crossing[*] daq_valid daq_last daq_data[*]
                             s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                             s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000.0 $data_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000.0 $data_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $data_outputs

# RESETS
# Resets are asserted asynchronously and released through synchronizers,
# so their inputs get a bound instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n daq_rst_n}] [expr {$scan_period / 2}]
# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n daq_rst_n}]

# SYNCHRONIZERS
# In this mode the core, configuration and DAQ roots all carry scan_clk, so
# the crossing paths into the synchronizers' first stages are timed as
# paths of one clock. No chain runs through a first stage, and during shift
# every scan flop takes its scan input, so what a first stage takes reaches
# no chain. The scan shift check holds every first stage's output unknown
# for the whole shift and still compares every chain bit. Their hold
# checks are dropped here, and the shift period bounds their setup.
set_false_path -hold -to [get_pins -hierarchical */u_stage0/D]
