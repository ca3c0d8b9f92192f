# ============================================================================
# scan_replace.tcl
# Partition flops swapped for scan flops
# ============================================================================

# The constraints come in PAIR_SDC, as for the later hooks
set scan_sdc $::env(PAIR_SDC)
source $::env(FLOW_COMMON)/scan_replace.tcl
