# ============================================================================
# mode_sdc.tcl
# Stand-alone constraints of one mode
# ============================================================================

# Run through ORFS's run target with the flow's corners, so that every port
# budget refers to the register nearest the mean clock arrival at both.
# VIEWS_SDC names the mode's constraints and VIEWS_OUT the file written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db    $::env(RESULTS_DIR)/6_final.odb
read_spef  $::env(RESULTS_DIR)/6_final.spef

# Mode against the built tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# The written file holds the clocks as propagated, and the reference pins
# that the port budgets found, so it needs no helper of the flow.
file mkdir [file dirname $::env(VIEWS_OUT)]
write_sdc -no_timestamp $::env(VIEWS_OUT)
