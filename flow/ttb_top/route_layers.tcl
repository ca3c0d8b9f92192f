# ============================================================================
# route_layers.tcl
# Clock and signal layers and layer capacity for global routing
# ============================================================================

# Clock nets that drive only buffers, the trunk among them, take M6 and M7.
# Nets that reach registers or partition pins keep the signal layers.
#
# Signal nets take M2 to M7. Holding them to M2 to M5 (runs C11 and C12)
# put every tree net on M6 and M7, but the global router then gave M6
# and M7 a capacity of 1,800,065 and 1,794,690 against 1,152,375 and
# 1,161,604 with signals on M2 to M7 (run C12's and C9's global-route
# logs), so the power straps and the 12% reserve did not reduce the
# layers that only clock nets may use, and the overflow iterations still
# put 221,085 of demand on M6. 61% of the first detailed-route pass's
# 79,812 violations in C12 lay on M6, V6 and M7 (shorts, end-of-line
# keep-outs and cut spacing), and the router did not converge.
set_routing_layers -signal M2-M7 -clock M6-M7
set ::tree_route_layers {M6 M7}

# Overall use is about 16%, but the spine's rows above and below the SRAMs
# and between the banks overflowed at the platform's 25% reserve on every
# layer. The upper layers keep 12%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.12

# The register trees' nets between buffers are routed alone first and
# their tracks held in the last global route (tree_route.tcl, called from
# route_repair.tcl).
source [file join [file dirname [info script]] tree_route.tcl]
