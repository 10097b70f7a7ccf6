# LAYER ADJUSTMENTS
# M2 carries the followpin rails and most pin access, so it keeps half its
# tracks in reserve. The upper layers keep less, since the clock trunks and
# the long buses between the macro columns and the centre run there.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.15

# Clock nets keep to M4 and above, where the wires are wider
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
