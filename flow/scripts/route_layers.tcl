# LAYER ADJUSTMENTS
# M2 carries the followpin rails and most pin access, so it keeps half its
# tracks in reserve. The upper layers keep less, since the clock trunks and
# the long buses between the macro columns and the centre run there, and
# the power straps on M5 to M7 already take 16 to 17% of their tracks.
# With 0.25 on M4 and M5 and 0.2 on M6, R15 ended with 116 overflows beside
# the clock root, east of the sequencer. With 0.15, 0.15 and 0.1 there, and
# the buffers of the enable nets and the shift-mode hold step added, R16
# ended with 60 overflows along the sequencer's east edge.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# Clock nets keep to M4 and above, where the wires are wider
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# AXI HOLD
# With both corners in one session, cfg_clk_out's latency mixes them and
# the AXI ports show hold misses that a session of one corner does not
# have. They are kept out of the repair at global route, as in the tree's
# step, and the exceptions go again before the constraints are written.
set ::tcc_axi_ports [get_ports {s_axi_*}]
set_false_path -hold -from $::tcc_axi_ports
set_false_path -hold -to $::tcc_axi_ports
