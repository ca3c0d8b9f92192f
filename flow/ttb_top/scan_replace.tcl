# ============================================================================
# scan_replace.tcl
# Top flops swapped for scan flops
# ============================================================================

# The constraints come in TOP_FLOW_SDC, as for the later hooks
set scan_sdc $::env(TOP_FLOW_SDC)
source $::env(FLOW_COMMON)/scan_replace.tcl

# scan_en now reaches every top flop along the whole spine. Timing-driven
# global placement stopped while it buffered that net (RSZ-2008, wire step
# options empty), so the net is kept from it until the stitch.
$scan_en setDoNotTouch 1
