# ============================================================================
# route_layers.tcl
# Clock trunk layers and layer capacity for global routing
# ============================================================================

# Clock nets that drive only buffers, the trunk among them, take M6 and M7.
# Nets that reach registers or partition pins keep the signal layers.
set_routing_layers -clock M6-M7

# Overall use is about 16%, but the spine's rows above and below the SRAMs
# and between the banks overflowed at the platform's 25% reserve on every
# layer. The upper layers keep 12%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.12
