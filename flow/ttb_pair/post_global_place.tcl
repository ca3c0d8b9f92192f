# ============================================================================
# post_global_place.tcl
# After the global placement: output buffers to their pins, then the chains
# ============================================================================
source $::env(FLOW_PAIR)/output_buffers.tcl
source $::env(FLOW_PAIR)/scan_stitch.tcl
