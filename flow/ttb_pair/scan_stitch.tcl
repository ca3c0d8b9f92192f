# ============================================================================
# scan_stitch.tcl
# Partition scan chains stitched after global placement
# ============================================================================

# Chains 0 and 1 share the core flops, split west and east at their median
# x. The scan ports sit on the south (inner) edge, so the strips run north
# and south.
#                     chain  clock
set scan_chains     { 0      core_clk
                      1      core_clk
                      2      lane_em_clk
                      3      lane_had_clk }
set scan_port_edge  south
set strip_width     5.4

source $::env(FLOW_COMMON)/scan_stitch.tcl
