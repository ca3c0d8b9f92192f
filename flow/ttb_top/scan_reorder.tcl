# ============================================================================
# scan_reorder.tcl
# Top scan chains reordered along the clock tree's leaves
# ============================================================================

#                     chain  clock
set scan_chains     { 32     core_clk
                      33     core_clk
                      34     ring_clk }
set scan_port_edge  west
set leaf_strip      10.8

source $::env(FLOW_COMMON)/scan_reorder.tcl
