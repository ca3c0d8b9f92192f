# ============================================================================
# abstract.tcl
# Timing view and abstract of a routed level
# ============================================================================

# Run through ORFS's run target with one corner in CORNERS. With several
# corners in one session every view gets the slow clock-to-output, which
# would hide hold misses at the level above. VIEWS_SDC names the level's
# common constraints and VIEWS_DIR the output folder.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "abstract.tcl takes one corner, not '$::env(CORNERS)'"
}

read_db    $::env(RESULTS_DIR)/6_final.odb
read_spef  $::env(RESULTS_DIR)/6_final.spef

# Constraints of the flow without input drivers, against the built tree
set ttb_mode           views
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The level above drives the clock pins through its own tree, so the view
# holds this level's insertion and no source latency.
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
