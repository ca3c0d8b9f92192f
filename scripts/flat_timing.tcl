# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its eight partitions
# ============================================================================

# FLAT_MODE is func or shift and FLAT_CORNER slow or fast, one corner per
# session. FLAT_REPORT names the file for the full worst paths: across the
# partition boundary, and over the whole chip within a clock domain.
source [file join [file dirname [info script]] timing_views.tcl]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set pairs  {0 1 2 3 4 5 6 7}

# Limits in ps, insertion and skew
set core_limits {590 100}
set lane_limits {350  80}

# ============================================================================
# Design
# ============================================================================

read_corner_libraries $corner
set pair_views [level_views ttb_pair $corner]
set top_views  [level_views ttb_top  $corner]
read_verilog [dict get $pair_views netlist]
read_verilog [dict get $top_views netlist]
link_design ttb_top
if {![llength [get_cells -quiet u_pair0/*]]} {
    error "u_pair0 holds no cells, so the partition's netlist did not link"
}

read_spef [dict get $top_views spef]
foreach p $pairs {
    read_spef -path u_pair$p [dict get $pair_views spef]
}

set routed [expr {[dict get $pair_views routed] && [dict get $top_views routed]}]
set tree   [expr {[dict get $pair_views tree] && [dict get $top_views tree]}]

# ============================================================================
# Constraints
# ============================================================================

# Only the top's constraints apply: the partitions' clocks are the top's
# clocks reaching their pins. The top bounds each lane reset to its
# partition's pin, which is no endpoint once the partitions are flat.
set ::clock_tree_built $tree
suppress_msg 1551
source $::project_root/constraints/ttb_top_$mode.sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
update_timing

# ============================================================================
# Clock trees
# ============================================================================

# Insertion is the latest late arrival at a register, from the clock port
# with its driving cell and the derates. Skew is that less the earliest
# early arrival, with the derates on the path shared by all registers taken
# off. SRAM clock pins are not registers here.
proc clock_figures {clock} {
    set sinks [all_registers -edge_triggered -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "no register is clocked by $clock"
    }
    set late  {}
    set early {}
    foreach pin $sinks {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$early] - [common_credit $sinks]}]
    return [list [llength $sinks] $insertion $skew]
}

set rows {}
set misses 0

# ICG cells with SE held at 1 pass no clock edge in OpenSTA, so in shift the
# gated registers would drop out. The trees are the same in both modes.
if {$mode eq "func" && $tree} {
    set clocks [list core_clk $core_limits]
    foreach p $pairs {
        foreach lane {em had} {
            lappend clocks lane_${lane}${p}_clk $lane_limits
        }
    }
    foreach {clock limits} $clocks {
        lassign [clock_figures $clock] count insertion skew
        lassign $limits insertion_limit skew_limit
        set status info
        if {$corner eq "slow"} {
            set status [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "met" : "MISSED"}]
        }
        if {$status eq "MISSED"} {
            incr misses
        }
        lappend rows [format "%-16s %9d %8.1f / %-4d %8.1f / %-4d  %s" \
                          $clock $count $insertion $insertion_limit $skew $skew_limit $status]
    }
}

# ============================================================================
# Boundary paths
# ============================================================================

set into  [get_pins -filter "direction == input"  u_pair*/*]
set outof [get_pins -filter "direction == output" u_pair*/*]
if {![llength $into] || ![llength $outof]} {
    error "the partitions' pins are not found"
}

set paths {}
close [open $report w]
foreach {direction pins} [list "top to partition" $into "partition to top" $outof] {
    foreach {check side} {setup max hold min} {
        set path_end [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "no $check path from $direction"
        }
        set slack [get_property $path_end slack]
        set status [expr {$slack >= 0 ? "met" : "MISSED"}]
        if {$status eq "MISSED"} {
            incr misses
        }
        lappend paths [format "%-17s %-5s %9.1f  %-6s %s -> %s" $direction $check $slack $status \
                           [get_full_name [get_property $path_end startpoint]] \
                           [get_full_name [get_property $path_end endpoint]]]
        report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $report
    }
}

# ============================================================================
# Every path within a clock domain
# ============================================================================

# Paths inside the partitions and the top, flat, so that each partition's
# registers see their clock through the top's tree and not through the
# partition's timing view. Lane and core clocks meet only at the
# partitions' synchronizers and buffer entries, which the partition's own
# constraints bound and the Gray-bus check reads; the top's constraints
# don't carry those bounds, so here the lane clocks are asynchronous to the
# rest. Core and ring clocks keep the top's own crossing constraints.
set groups [list -group [get_clocks {core_clk ring_clk}]]
foreach p $pairs {
    foreach lane {em had} {
        lappend groups -group [get_clocks lane_${lane}${p}_clk]
    }
}
set_clock_groups -asynchronous -name flat_lane_domains {*}$groups

set domain_paths {}
foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
                           [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "no $check path within a clock domain"
    }
    lassign $worst slack from to
    set status [expr {$slack >= 0 ? "met" : "MISSED"}]
    if {$status eq "MISSED"} {
        incr misses
    }
    lappend domain_paths [format "%-17s %-5s %9.1f  %-6s %s -> %s" "whole chip" $check $slack $status $from $to]
    report_checks -path_delay $side -format full_clock_expanded -digits 1 >> $report
}

# ============================================================================
# Report
# ============================================================================

set label [lindex [dict get $::corner_tags $corner] 0]
puts ""
puts "Flat timing of ttb_top, $mode mode at $label"
puts "Partition: [dict get $pair_views source]"
puts "Top:       [dict get $top_views source]"
if {!$tree} {
    puts "Clocks are ideal: no clock tree yet at one level or both, so insertion and skew are not measured."
} elseif {$mode ne "func"} {
    puts "Clock trees are judged in func mode."
} else {
    puts "Clock limits hold at SS. At FF the figures are for reference."
    puts [format "%-16s %9s %-15s %-15s  %s" clock registers "insertion ps" "skew ps" status]
    puts [join $rows \n]
}
puts ""
puts [format "%-17s %-5s %9s  %-6s %s" boundary check "slack ps" status "worst path (full paths in [file tail $report])"]
puts [join $paths \n]
puts [join $domain_paths \n]

if {$misses} {
    puts "flat_timing: $misses misses in $mode at $label"
    exit 1
}
if {!$routed || !$tree} {
    puts "flat_timing: not judged in $mode at $label, the figures are estimates from unrouted data"
    exit 1
}
puts "flat_timing: every target met in $mode at $label"
exit 0
