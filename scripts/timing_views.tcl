# ============================================================================
# timing_views.tcl
# Libraries, netlists and parasitics for own timing
# ============================================================================

set ::project_root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}

# Flow corner names against the libraries' and sign-off's
#                      library  sign-off
set ::corner_tags {slow {SS      (SS|WC)}
                   fast {FF      (FF|BC)}}

# ============================================================================
# Libraries
# ============================================================================

proc read_corner_libraries {corner} {
    lassign [dict get $::corner_tags $corner] tag
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # Timing groups on output pins, thousands of them, and harmless
    suppress_msg 1212

    # The releases that the platform's own lists name
    #             group   release
    foreach {group release} {
                  AO      211120
                  INVBUF  220122
                  OA      211120
                  SEQ     220123
                  SIMPLE  211120} {
        foreach flavour {LVT RVT SLVT} {
            read_liberty [glob $folder/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${release}.lib*]
        }
    }

    # The SRAMs have a typical view only, which serves both corners.
    read_liberty $folder/fakeram_256x128.lib
    read_liberty $folder/fakeregfile_128x64.lib
}

# ============================================================================
# Views of a level
# ============================================================================

# Netlist and parasitics of a level, best first: sign-off's own extraction,
# the flow's final extraction, then the estimate that estimate_views.tcl
# wrote from the latest placed database. The clock tree counts as built
# from the clock tree stage (4) on.
proc level_views {level corner} {
    set signoff  $::project_root/build/signoff/$level
    # Both levels' results of record come after their post-route ECOs.
    # TTB_TOP_RESULTS names another results folder of the top, such as the
    # base run's before the ECO.
    set variant  eco
    set results  $::project_root/build/flow/$level/results/asap7/$level/$variant
    if {$level eq "ttb_top" && [info exists ::env(TTB_TOP_RESULTS)]} {
        set results [file normalize $::env(TTB_TOP_RESULTS)]
    }
    set estimate $::project_root/build/checks/views/$level
    # TTB_VIEWS = flow skips sign-off's views, so that a fault planted in the
    # flow's files is read whatever sign-off has left in build/signoff.
    set skip_signoff [expr {[info exists ::env(TTB_VIEWS)] && $::env(TTB_VIEWS) eq "flow"}]
    if {[info exists ::env(TTB_VIEWS)] && $::env(TTB_VIEWS) ni {flow auto}} {
        error "TTB_VIEWS is '$::env(TTB_VIEWS)', not flow or auto"
    }

    if {!$skip_signoff && [file exists $signoff/layout/final.v]} {
        lassign [dict get $::corner_tags $corner] tag pattern
        set spefs [glob -nocomplain -directory $signoff/parasitics *.spef]
        set spefs [lsearch -all -inline -regexp $spefs "${pattern}\[^/\]*\$"]
        if {[llength $spefs] != 1} {
            error "$signoff/parasitics holds [llength $spefs] SPEF files of the $corner corner, not one"
        }
        return [dict create netlist $signoff/layout/final.v spef [lindex $spefs 0] \
                    source "routed, sign-off extraction" routed 1 tree 1]
    }

    if {[file exists $results/6_final.v]} {
        if {![file exists $results/6_final.spef]} {
            error "$results has 6_final.v but no 6_final.spef"
        }
        return [dict create netlist $results/6_final.v spef $results/6_final.spef \
                    source "routed, flow extraction" routed 1 tree 1]
    }

    if {[file exists $estimate.v] && [file exists $estimate.spef] && [file exists $estimate.source]} {
        set note [open $estimate.source]
        set odb [string trim [read $note]]
        close $note
        if {![regexp {^(\d)_} [file tail $odb] -> stage]} {
            error "$estimate.source names $odb, whose stage is not known"
        }
        return [dict create netlist $estimate.v spef $estimate.spef \
                    source "estimate from [file tail $odb], placement parasitics" routed 0 tree [expr {$stage >= 4}]]
    }

    error "no views of $level: no routed netlist, and no estimate under build/checks/views"
}

# ============================================================================
# Clock paths
# ============================================================================

# OpenSTA crashes on a pin's arrival asked for before a full timing update,
# so each check runs one as soon as its constraints are read.
proc update_timing {} {
    worst_slack -max
}

# Pins of the latest clock path to a register's clock pin, from the source
proc clock_path {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
        error "no clock reaches [get_full_name $pin]"
    }
    return [lreverse [$path pins]]
}

# Derate pessimism on the clock path that all the given clock pins share.
# No two of them can be apart by it, so it comes off their spread, as
# clock reconvergence pessimism removal does for a single path.
proc common_credit {clock_pins} {
    set common [clock_path [lindex $clock_pins 0]]
    foreach pin [lrange $clock_pins 1 end] {
        set path [clock_path $pin]
        set shared 0
        while {$shared < [llength $common] && [lindex $common $shared] eq [lindex $path $shared]} {
            incr shared
        }
        set common [lrange $common 0 [expr {$shared - 1}]]
    }
    if {![llength $common]} {
        error "the clock pins share no clock source"
    }
    set point [lindex $common end]
    set credit {}
    foreach edge {rise fall} {
        lappend credit [expr {[get_property $point arrival_max_$edge] - [get_property $point arrival_min_$edge]}]
    }
    return [tcl::mathfunc::min {*}$credit]
}
