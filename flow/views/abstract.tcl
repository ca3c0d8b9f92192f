# ============================================================================
# abstract.tcl
# Timing view and abstract of a routed level
# ============================================================================

# Run through ORFS's run target with one corner in CORNERS. With several
# corners in one session every view gets the slow clock-to-output, which
# would hide hold misses at the level above. VIEWS_SDC names the level's
# common constraints and VIEWS_DIR the output folder. VIEWS_CLOCK_SLEWS, if
# set, gives the slew (ps) at each clock pin as pairs of port and value.
# VIEWS_LIB, if set, names the Liberty file in place of
# VIEWS_DIR/DESIGN_CORNER.lib.
#
# VIEWS_ARCS = early times the early path in place of the late one.
# write_timing_model gives each output one clock-to-output arc, from the
# late path, and the level above uses it for hold too. In the kit's Liberty
# the late analysis takes the high end of every pin's capacitance range,
# which put the partition's arcs about 9 ps over its early path at FF (run
# V1, section 5). This session reads copies of the corner's libraries whose
# ranges end at their low value, so that the late analysis is the early
# one; flow/views/early_outputs.py then takes the clock-to-output arcs of
# that model into the late one.
source $::env(SCRIPTS_DIR)/util.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    error "abstract.tcl takes one corner, not '$::env(CORNERS)'"
}

set arcs [expr {[info exists ::env(VIEWS_ARCS)] ? $::env(VIEWS_ARCS) : "late"}]
if {$arcs eq "late"} {
    # ORFS's script unsets its own loop variable, corner
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set corner [lindex $::env(CORNERS) 0]
} elseif {$arcs eq "early"} {
    define_corners $corner
    set copies $::env(OBJECTS_DIR)/views_early_libs
    file mkdir $copies
    set ranges 0
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        set in [open $lib rb]
        if {[string match *.gz $lib]} {
            zlib push gunzip $in
        }
        set text [read $in]
        close $in
        incr ranges [regsub -all {(rise|fall)_capacitance_range \( *([-+0-9.eE]+) *, *[-+0-9.eE]+ *\)} \
                         $text {\1_capacitance_range (\2, \2)} text]
        set copy $copies/[file tail [regsub {\.gz$} $lib {}]]
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        read_liberty -corner $corner $copy
    }
    if {!$ranges} {
        error "no pin capacitance range in the $corner libraries, so the early model would equal the late one"
    }
    puts "abstract.tcl: $ranges pin capacitance ranges end at their low value"
} else {
    error "VIEWS_ARCS is '$arcs', not late or early"
}

read_db    $::env(RESULTS_DIR)/6_final.odb

# Constraints of the flow without input drivers, against the built tree
set ttb_mode           views
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The level above drives the clock pins through its own tree, so the view
# holds this level's insertion and no source latency.
set_clock_latency -source 0 [all_clocks]

# Boundary as the level above drives it
#
# Each output arc's table adds the load above, so the constraints' 10 fF
# comes off, and before the parasitics are read: OpenSTA keeps a port load
# changed after parasitics were read and timed, which put the 10 fF into
# every output arc of the earlier views (run V1). Without the clock slews
# the view holds the insertion of an ideal edge, 10 ps early at FF and 24 ps
# at SS on the partition's core clock.
set_load 0 [all_outputs]
if {[info exists ::env(VIEWS_CLOCK_SLEWS)]} {
    foreach {port slew} $::env(VIEWS_CLOCK_SLEWS) {
        set_input_transition $slew [get_ports $port]
    }
}

read_spef  $::env(RESULTS_DIR)/6_final.spef

set design $::env(DESIGN_NAME)
file mkdir $::env(VIEWS_DIR)
set lib_file $::env(VIEWS_DIR)/${design}_$corner.lib
if {[info exists ::env(VIEWS_LIB)]} {
    set lib_file $::env(VIEWS_LIB)
    file mkdir [file dirname $lib_file]
}
write_timing_model -library_name ${design}_$corner $lib_file
if {$corner eq "slow" && $arcs eq "late"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
