# ============================================================================
# scan_reorder.tcl
# Partition scan chains reordered along the clock tree's leaves
# ============================================================================

#                     chain  clock
set scan_chains     { 0      core_clk
                      1      core_clk
                      2      lane_em_clk
                      3      lane_had_clk }
set scan_port_edge  south
set leaf_strip      10.8

source $::env(FLOW_COMMON)/scan_reorder.tcl
