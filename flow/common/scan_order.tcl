# ============================================================================
# scan_order.tcl
# Orders of scan flops along a chain
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point as {across along}: across the strips, then along them. Strips
# stand at right angles to the edge that holds the scan ports.
proc strip_point {x y edge} {
    switch $edge {
        south - north { return [list $x $y] }
        west - east   { return [list $y $x] }
        default       { error "no scan port edge '$edge'" }
    }
}

# Items given as {item across along}, walked through strips, an even number
# of them, out from the port edge and back in turn, so that a chain starts
# and ends on the edge where its scan ports are.
proc serpentine {entries width} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set across [lmap entry $entries {lindex $entry 1}]
    set low    [tcl::mathfunc::min {*}$across]
    set high   [expr {[tcl::mathfunc::max {*}$across] + 1}]
    set count  [expr {max(2, 2 * round(($high - $low) / (2.0 * $width * $dbu)))}]
    set step   [expr {($high - $low) / double($count)}]

    set strips [lrepeat $count {}]
    foreach entry $entries {
        set index [expr {min($count - 1, int(([lindex $entry 1] - $low) / $step))}]
        lset strips $index [concat [lindex $strips $index] [list $entry]]
    }

    set order {}
    for {set index 0} {$index < $count} {incr index} {
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 2 [lindex $strips $index]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

proc serpentine_flops {flops width edge} {
    return [serpentine [lmap inst $flops { concat [list $inst] [strip_point {*}[centre $inst] $edge] }] $width]
}

# Flops of one leaf of the clock tree, each followed by the nearest one left,
# starting from the one nearest a point
proc nearest_walk {flops x y} {
    set left  [lmap inst $flops { concat [list $inst] [centre $inst] }]
    set order {}
    while {[llength $left]} {
        set best  0
        set reach Inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            lassign [lindex $left $index] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $reach} {
                set reach $distance
                set best  $index
            }
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port: the nearest other flop from the end takes its place.
proc end_off_synchronizer {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *first_stage* [[lindex $order $index] getName]]} {
            set last  [lindex $order $index]
            set order [lreplace $order $index $index]
            return [concat $order [list $last]]
        }
    }
    error "a chain holds only synchronizer first stages"
}
