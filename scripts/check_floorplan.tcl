# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

# CHECK_ODB names the database and CHECK_CONFIG the flow's config.mk. The
# script exits 1 after listing every miss.

set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}

proc pass {text} {
    puts "pass $text"
}

source [file join [file dirname [info script]] floorplan_queries.tcl]

# ============================================================================
# Inputs
# ============================================================================

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set design [$block getName]
source [file join [file dirname [info script]] .. flow common spine_columns.tcl]

set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "setting $name is missing from the flow's configuration"
        return ""
    }
    return [dict get $settings $name]
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]

# Limits: highest layer and outline by level, the partition's utilization by
# stage (58% when routed, that over 1.2 and up to 58% when placed), the band
# around the core and the top's channels between partitions
set top_layer   {ttb_pair M6   ttb_top M7}
set aspect      {ttb_pair 2.0  ttb_top 2.5}
set utilization {placed {44 58} routed {56 60}}
set keep_out    {ttb_pair {0.25 1.0 0.25 1.0} ttb_top {1.0 1.0 1.0 1.0}}
set channel     12.0

if {![dict exists $top_layer $design]} {
    fail "design $design is neither ttb_pair nor ttb_top"
    exit 1
}

# ============================================================================
# Outline and keep-outs
# ============================================================================

set ratio  [expr {$width / $height}]
set wanted [dict get $aspect $design]
if {abs($ratio - $wanted) > 0.2} {
    fail "outline [format %.1f $width] x [format %.1f $height] um is [format %.2f $ratio]:1, not about $wanted:1"
} else {
    pass "outline [format %.1f $width] x [format %.1f $height] um, [format %.2f $ratio]:1"
}

# The partition's outline is fixed in its settings; the top computes its own.
if {$design eq "ttb_pair"} {
    set die_setting  [lmap value [setting DIE_AREA] {expr {round($value * 1000)}}]
    set core_setting [lmap value [setting CORE_AREA] {expr {round($value * 1000)}}]
    set die_built    [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {round([microns $value] * 1000)}}]
    set core_built   [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {round([microns $value] * 1000)}}]
    if {$die_setting ne $die_built || $core_setting ne $core_built} {
        fail "die or core differs from DIE_AREA and CORE_AREA"
    }
}

# The band between core and die holds no cell, so pins and the top's wires
# meet there: 1 um or more on every edge that has pins (every edge of the
# top, the north and south edges of the partition), and a quarter of that
# on the partition's east and west edges, which have none (specification,
# section 9.1). Bands in the order west, south, east, north.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
foreach side {west south east north} margin $margins least [dict get $keep_out $design] {
    if {[microns $margin] < $least} {
        fail "the band between core and die on the $side edge is [format %.2f [microns $margin]] um, under $least um"
    }
}

set outside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
}
if {$outside} {
    fail "$outside cells lie in the keep-out band outside the core"
} else {
    pass "no cell in the band around the core ([join [lmap margin $margins {format %.2f [microns $margin]}] {, }] um, west, south, east, north)"
}

# ============================================================================
# Utilization
# ============================================================================

lassign [cell_utilization $block] percent routed
set stage [expr {$routed ? "routed" : "placed"}]
lassign [dict get $utilization $stage] low high
if {$design ne "ttb_pair"} {
    pass "utilization [format %.1f $percent]% of the free core when $stage"
} elseif {$percent < $low || $percent > $high} {
    fail "utilization [format %.1f $percent]% when $stage, outside $low to $high%"
} else {
    pass "utilization [format %.1f $percent]% when $stage ($low to $high%)"
}

# ============================================================================
# Supplies
# ============================================================================

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} { incr floating }
    }
}
if {$floating} {
    fail "$floating supply pins of cells or macros are on no supply net"
} else {
    pass "every supply pin on VDD or VSS"
}

# ============================================================================
# Routing layers
# ============================================================================

set allowed [[[ord::get_db_tech] findLayer [dict get $top_layer $design]] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne [dict get $top_layer $design]} {
    fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not [dict get $top_layer $design]"
}

set high_shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $allowed} { incr high_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                         $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {[[$decoder getLayer] getRoutingLevel] > $allowed} { incr high_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $allowed} { incr high_shapes }
        }
    }
}
if {$high_shapes} {
    fail "$high_shapes wires, straps or pins lie above [dict get $top_layer $design]"
} else {
    pass "wires, straps and pins on [dict get $top_layer $design] or below"
}

# ============================================================================
# Partition pins
# ============================================================================

# Edge and x of a port's first pin, in the partition's own coordinates
proc pin_place {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > [$die yMax] - 500} {
        return [list north $x]
    } elseif {$y < [$die yMin] + 500} {
        return [list south $x]
    }
    return [list side $x]
}

if {$design eq "ttb_pair"} {
    set half [expr {$width / 2.0}]
    lassign $::spine_lookup_span lookup_west lookup_east
    lassign $::spine_bank_span   bank_west   bank_east
    lassign $::spine_core_span   core_west   core_east
    #              pattern       edge   west                          east
    set rules [list \
        lane_em_*   north 0                             $half \
        lane_had_*  north $half                         $width \
        lut_*       south [expr {$half + $lookup_west}] [expr {$half + $lookup_east}] \
        bank_*      south [expr {$half + $bank_west}]   [expr {$half + $bank_east}] \
        *           south [expr {$half + $core_west}]   [expr {$half + $core_east}]]

    set misplaced {}
    set checked 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            lappend misplaced "$name (unplaced)"
            continue
        }
        lassign [pin_place $bterm] edge x
        foreach {pattern want west east} $rules {
            if {[string match $pattern $name]} break
        }
        if {$edge ne $want || $x < $west || $x > $east} {
            lappend misplaced "$name ($edge, x [format %.2f $x])"
        }
        incr checked
    }
    if {[llength $misplaced]} {
        fail "[llength $misplaced] pins off their edge or span: [lrange $misplaced 0 9]"
    } else {
        pass "$checked pins on their edges and spans"
    }
}

# ============================================================================
# Top macros
# ============================================================================

# SRAM pins stay horizontal on M4 in these orientations. North partitions
# are placed R0 and south ones R180, and each partition's lookup and bank
# pins lie within the x span of its own SRAMs. Partitions in a row leave
# channels of 12 um at most.
if {$design eq "ttb_top"} {
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set partitions 0
    set before [llength $failures]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set orient [$inst getOrient]
        if {[string match fake* $master] && $orient ni {R0 MY MX R180}} {
            fail "[$inst getName] ($master) is $orient"
        }
        if {$master ne "ttb_pair"} continue

        incr partitions
        set box    [$inst getBBox]
        set north  [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
        set wanted [expr {$north ? "R0" : "R180"}]
        if {$orient ne $wanted} {
            fail "[$inst getName] is $orient, not $wanted"
        }
        foreach span [sram_pin_spans $inst] {
            lassign $span prefix srams west east
            if {[llength $srams] != 1} {
                fail "[$inst getName] reaches [llength $srams] SRAMs from its ${prefix}_* pins"
                continue
            }
            set sram [[lindex $srams 0] getBBox]
            if {$west < [$sram xMin] || $east > [$sram xMax]} {
                fail "[$inst getName] ${prefix}_* pins leave the x span of [[lindex $srams 0] getName]"
            }
        }
    }
    foreach gap [partition_channels $block] {
        lassign $gap row width
        if {$width > $channel} {
            fail "channel of [format %.1f $width] um between partitions in the $row row"
        }
    }
    if {[llength $failures] == $before} {
        pass "$partitions partitions and their SRAMs placed and oriented"
    }
}

# ============================================================================
# Scan
# ============================================================================

# Every flop must have a scan twin: DFFHQN swaps for SDFH, DFFHQx4 has none.
set plain 0
set scan  0
set other {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        incr scan
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend other $master
    }
}
if {[llength $other]} {
    fail "[llength $other] flops without a scan twin: [lsort -unique $other]"
} else {
    pass "$plain plain and $scan scan flops, all with a scan twin"
}

foreach port {scan_en} {
    if {[$block findBTerm $port] eq "NULL"} { fail "no port $port" }
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            foreach input [[$candidate getInst] getITerms] {
                if {[[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

# Chains run from scan_in[c] to scan_out[c] through SI pins, buffers and
# inverters, in one clock domain, and end on no synchronizer's first stage.
# They are traced backwards from scan_out[c], where every net has one driver.
if {$scan} {
    set domains [expr {$design eq "ttb_pair" ? {0 core_clk 1 core_clk 2 lane_em_clk 3 lane_had_clk} : {}}]
    set chained 0
    dict for {chain clock} $domains {
        set net     [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set last    ""
        set reached 0
        while {$net ne "NULL"} {
            if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
                set reached 1
                break
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match SDF* $master]} {
                incr chained
                if {$last eq ""} { set last [$driver getName] }
                set source [clock_source [$driver findITerm CLK]]
                if {$source ne $clock} {
                    fail "chain $chain reaches [$driver getName], clocked from $source"
                    break
                }
                set net [[$driver findITerm SI] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        if {!$reached} {
            fail "chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
        }
        if {[string match *first_stage* $last]} {
            fail "chain $chain ends on the synchronizer stage $last"
        }
    }
    if {$chained != $scan} {
        fail "$chained of $scan scan flops are on chains"
    } else {
        pass "$scan scan flops on [dict size $domains] chains, each in its own domain"
    }
} else {
    pass "chains not stitched yet, so only the flops were checked"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
