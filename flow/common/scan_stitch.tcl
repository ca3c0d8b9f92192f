# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ============================================================================

# Sourced by each level's own hook, which sets scan_chains (chain and clock
# port pairs), scan_port_edge (the die edge of the scan ports) and
# strip_width (um). Chains that share a clock split its flops west to east
# in equal parts, in the order listed.
source $::env(FLOW_COMMON)/scan_order.tcl

set block [ord::get_db_block]

# Hooks are sourced inside a procedure, so the procedures below share this
# one through the global namespace.
set ::scan_port_buffer BUFx2_ASAP7_75t_L

# ============================================================================
# Chains and their domains
# ============================================================================

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Flops by clock port
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend by_clock $clock $inst
}
foreach clock [dict keys $by_clock] {
    if {$clock ni [dict values $scan_chains]} {
        error "[llength [dict get $by_clock $clock]] scan flops are clocked from '$clock', which has no chain"
    }
}

# Chains of each clock
set members [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set chains [dict keys [dict filter $scan_chains value $clock]]
    if {![dict exists $by_clock $clock]} {
        error "chains $chains have no flop clocked from $clock"
    }
    set flops [lsort -integer -index 1 [lmap inst [dict get $by_clock $clock] {
        list $inst [lindex [centre $inst] 0]
    }]]
    set count [llength $chains]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $flops] / $count}]
        set last  [expr {($part + 1) * [llength $flops] / $count - 1}]
        dict set members [lindex $chains $part] \
            [lmap entry [lrange $flops $first $last] {lindex $entry 0}]
    }
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# New port buffer beside its pin, inside the core
proc port_buffer_at {bterm name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_port_buffer]
    set buffer [odb::dbInst_create $block $master $name]
    set core   [$block getCoreArea]
    set pin    [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x      [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

foreach {chain clock} $scan_chains {
    set order [end_off_synchronizer [serpentine_flops [dict get $members $chain] $strip_width $scan_port_edge]]

    # Scan input through its own buffer. An input that the logic never read
    # may have come without a net.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer  [port_buffer_at $in_port scan_in_buffer_$chain]
    [$buffer findITerm A] connect $in_net
    set previous [output_net $buffer Y]

    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    # Scan output: a port buffer left from synthesis moves off the tied
    # constant onto the chain's end, or else the port gets a buffer of its own.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    set driver   ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $previous
    } else {
        set tie_net $out_net
        $out_port disconnect
        set buffer [port_buffer_at $out_port scan_out_buffer_$chain]
        [$buffer findITerm A] connect $previous
        set port_net [odb::dbNet_create $block scan_out_$chain]
        [$buffer findITerm Y] connect $port_net
        $out_port connect $port_net
    }

    # The tie cell that held the port low goes once nothing else reads it.
    if {$tie_net ne "NULL"} {
        set readers 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} { incr readers }
        }
        if {!$readers && ![llength [$tie_net getBTerms]]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }

    puts "scan_stitch: chain $chain ($clock) [llength $order] flops,\
          [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Supplies of the new buffers
global_connect
