# ============================================================================
# scan_stitch.tcl
# Top scan chains stitched after global placement
# ============================================================================

# Chains 32 and 33 share the core flops, split west and east at their median
# x. The scan ports sit on the west edge along the spine, so the strips run
# east and west.
#                     chain  clock
set scan_chains     { 32     core_clk
                      33     core_clk
                      34     ring_clk }
set scan_port_edge  west
set strip_width     5.4

source $::env(FLOW_COMMON)/scan_stitch.tcl

# scan_en, kept from global placement's buffering, is repaired with the rest
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
