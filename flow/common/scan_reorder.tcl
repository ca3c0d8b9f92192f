# ============================================================================
# scan_reorder.tcl
# Scan chains reordered along the leaves of the built clock tree
# ============================================================================

# Two neighbours on one leaf buffer shift without a hold buffer, while two
# on different leaves need one about every second link at the fast corner.
# Each chain keeps its flops and its ends, and is walked leaf by leaf: the
# leaves in strips as at the stitch, the flops of a leaf nearest first.
# Sourced by each level's own hook, which sets scan_chains, scan_port_edge
# and leaf_strip (um) as for the stitch.
source $::env(FLOW_COMMON)/scan_order.tcl

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

foreach chain [dict keys $scan_chains] {
    set in_buffer [$block findInst scan_in_buffer_$chain]
    set out_port  [$block findBTerm "scan_out\[$chain\]"]
    if {$in_buffer eq "NULL"} {
        error "chain $chain has no scan_in_buffer_$chain"
    }

    # Present chain, traced back from its port buffer
    set port_buffer [driver_of [$out_port getNet]]
    set net         [[$port_buffer findITerm A] getNet]
    set flops       {}
    set passed      {}
    while {[set driver [driver_of $net]] ne $in_buffer} {
        if {$driver eq ""} {
            error "chain $chain breaks at net [$net getName]"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            set flops [linsert $flops 0 $driver]
            set net   [[$driver findITerm SI] getNet]
        } else {
            lappend passed $driver
            set net [[$driver findITerm A] getNet]
        }
    }

    # New order, leaf by leaf
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    }
    set places {}
    dict for {leaf members} $leaves {
        set xs [lmap inst $members {lindex [centre $inst] 0}]
        set ys [lmap inst $members {lindex [centre $inst] 1}]
        lappend places [concat [list $leaf] [strip_point \
            [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $scan_port_edge]]
    }
    lassign [centre $in_buffer] x y
    set order {}
    foreach leaf [serpentine $places $leaf_strip] {
        set walk  [nearest_walk [dict get $leaves $leaf] $x $y]
        set order [concat $order $walk]
        lassign [centre [lindex $walk end]] x y
    }
    set order [end_off_synchronizer $order]

    # Rewire
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set previous [[$in_buffer findITerm Y] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $previous

    # Buffers that served only the old links
    set removed 0
    foreach buffer $passed {
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL" || ![has_loads $output]} {
            odb::dbInst_destroy $buffer
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
        }
    }

    puts "scan_reorder: chain $chain [llength $order] flops on [dict size $leaves] clock leaves,\
          $removed link buffers removed"
}
