# ============================================================================
# scan_chains.tcl
# Scan chains traced on a partition or top database
# ============================================================================

# SCAN_ODB names the database and SCAN_REPORT the file that receives one
# line per chain for the shift simulation, once every check has passed.
# SCAN_CHAINS pairs each chain that the level stitches itself with its clock
# port. SCAN_BLOCKS pairs each hardened block's master with the chain file of
# its own check, in which a chain is listed by the block's own number and
# clock pin. Each chain is traced backwards from scan_out[c], where every net
# has exactly one driver, through buffers, inverters, scan flops and the
# blocks' chains to scan_in[c]. The script exits 1 after listing every miss.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set chain_clocks $::env(SCAN_CHAINS)
set block_chains {}
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach {master file} $::env(SCAN_BLOCKS) {
        set stream [open $file]
        foreach line [split [string trim [read $stream]] \n] {
            lassign $line chain clock length inverted
            dict set block_chains $master $chain [list $clock $length $inverted]
        }
        close $stream
    }
}

set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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

# ============================================================================
# Trace
# ============================================================================

file delete $::env(SCAN_REPORT)
set lines   {}
set chained {}
set lengths {}
set passed  {}

# Every scan output of the level, in chain order
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend chains $chain
    }
}
foreach chain [dict keys $chain_clocks] {
    if {$chain ni $chains} {
        fail "chain $chain has no port scan_out\[$chain\]"
    }
}

foreach chain [lsort -integer $chains] {
    set in_port  "scan_in\[$chain\]"
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net      [$out_port getNet]
    set flops        {}
    set segments     {}
    set block_clocks {}
    set length       0
    set inverted     0
    set reached      0

    while {$net ne "NULL"} {
        if {$in_port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            set reached 1
            break
        }
        set driver ""
        set output ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set output [[$iterm getMTerm] getName]
            }
        }
        if {$driver eq ""} {
            fail "chain $chain: net [$net getName] has no driver"
            break
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $block_chains $master]} {
            # A block's own chain, in its clock domain seen from here
            if {![regexp {^scan_out\[(\d+)\]$} $output -> inner] ||
                ![dict exists $block_chains $master $inner]} {
                fail "chain $chain passes through [$driver getName]/$output, which is no chain of $master"
                break
            }
            lassign [dict get $block_chains $master $inner] inner_clock inner_length inner_inverted
            set clock_pin   [$driver findITerm $inner_clock]
            set outer_clock [expr {$clock_pin eq "NULL" ? "" : [clock_port $clock_pin]}]
            lappend segments [list "[$driver getName] chain $inner" $outer_clock]
            lappend block_clocks $outer_clock
            dict incr passed "[$driver getName] $inner"
            incr length $inner_length
            set inverted [expr {$inverted ^ $inner_inverted}]
            set net [input_net $driver "scan_in\[$inner\]"]
        } elseif {[string match SDFH* $master]} {
            lappend flops $driver
            lappend segments [list [$driver getName] [clock_port [$driver findITerm CLK]]]
            incr length
            set inverted [expr {!$inverted}]
            set net [input_net $driver SI]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $driver A]
        } elseif {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
            set net [input_net $driver A]
        } else {
            fail "chain $chain passes through [$driver getName] ($master)"
            break
        }
    }
    if {!$reached} {
        fail "chain $chain does not reach $in_port from scan_out\[$chain\]"
        continue
    }
    if {![llength $segments]} {
        fail "chain $chain holds no flop"
        continue
    }

    # Domain and the synchronizer rule. A chain that this level does not
    # stitch takes the clock of the block chain that it passes.
    if {[dict exists $chain_clocks $chain]} {
        set clock [dict get $chain_clocks $chain]
    } elseif {[llength $block_clocks]} {
        set clock [lindex $block_clocks 0]
    } else {
        fail "chain $chain has neither a clock of its own nor a block on its way"
        continue
    }
    set foreign 0
    foreach segment $segments {
        if {[lindex $segment 1] ne $clock} { incr foreign }
    }
    foreach flop $flops {
        dict incr chained [$flop getName]
    }
    if {$foreign} {
        fail "chain $chain holds $foreign flops or block chains clocked from other than $clock"
    }
    set last  [lindex $segments 0 0]
    set first [lindex $segments end 0]
    if {[string match *first_stage* $last]} {
        fail "chain $chain ends on the synchronizer stage $last"
    }

    dict set lengths $chain [llength $flops]
    lappend lines "$chain $clock $length $inverted"
    puts "chain $chain: $length flops on $clock, [expr {$inverted ? "inverting" : "not inverting"}],\
          $first to $last"
}
# ============================================================================
# Coverage and balance
# ============================================================================

set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "[$inst getName] ($master) is no scan flop"
    }
}
set twice [llength [lmap {name count} $chained { expr {$count > 1 ? $name : [continue]} }]]
if {$twice} {
    fail "$twice flops sit on more than one chain"
}
if {[dict size $chained] != $scan_flops} {
    fail "[dict size $chained] of $scan_flops scan flops are on chains"
}

# Chains that share a clock here split its flops evenly
foreach clock [lsort -unique [dict values $chain_clocks]] {
    set shared [dict keys [dict filter $chain_clocks value $clock]]
    set counts [lmap chain $shared {
        expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : [continue]}
    }]
    if {[llength $counts] > 1 &&
        [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "chains [join $shared {, }] on $clock are not balanced: [join $counts {, }] flops"
    }
}

# Every chain of every block instance on exactly one chain here
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_chains $master]} continue
    foreach inner [dict keys [dict get $block_chains $master]] {
        set count [expr {[dict exists $passed "[$inst getName] $inner"] ? [dict get $passed "[$inst getName] $inner"] : 0}]
        if {$count != 1} {
            fail "chain $inner of [$inst getName] is on $count chains"
        }
    }
}

if {[llength $failures]} {
    puts "scan_chains: [llength $failures] misses"
    exit 1
}

# The chain file is written only for chains that passed, for the shift
# simulation.
set report [open $::env(SCAN_REPORT) w]
puts $report [join $lines \n]
close $report
puts "scan_chains: $scan_flops scan flops on [dict size $lengths] chains,\
      [dict size $passed] block chains passed"
exit 0
