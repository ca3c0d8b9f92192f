# ============================================================================
# view_agreement.tcl
# Slack at every core-side partition pin, through the view or flat
# ============================================================================

# One session: VIEW_SESSION is view (the top on the partition's timing view
# of VIEW_CORNER, read from VIEW_LIB) or flat (the top with the partition's
# routed netlist and parasitics under each u_pair instance), VIEW_CORNER is
# slow or fast, func mode. VIEW_OUT receives one line a pin:
#
#   PIN DIRECTION HOLD SETUP
#
# slack in ps, the worst over the pin's far side: the top's loads of a
# partition output, and for an input the view's pin itself (its check arcs)
# or, flat, the partition's own loads of it. scripts/view_agreement.py
# compares the two sessions. Lane, clock and scan pins are left out: their
# paths start or end at a top port whose budget counts from the mean
# register arrival, which differs between the sessions (run V1).
source [file join [file dirname [info script]] timing_views.tcl]

set session $::env(VIEW_SESSION)
set corner  $::env(VIEW_CORNER)
set pairs   {0 1 2 3 4 5 6 7}
if {$session ni {view flat}} {
    error "VIEW_SESSION is '$session', not view or flat"
}

read_corner_libraries $corner
set pair_views [level_views ttb_pair $corner]
set top_views  [level_views ttb_top  $corner]
if {![dict get $pair_views routed] || ![dict get $top_views routed]} {
    error "both levels must be routed: partition [dict get $pair_views source], top [dict get $top_views source]"
}
if {$session eq "view"} {
    read_liberty $::env(VIEW_LIB)
} else {
    read_verilog [dict get $pair_views netlist]
}
read_verilog [dict get $top_views netlist]
link_design ttb_top
read_spef [dict get $top_views spef]
if {$session eq "flat"} {
    if {![llength [get_cells -quiet u_pair0/*]]} {
        error "u_pair0 holds no cells, so the partition's netlist did not link"
    }
    foreach p $pairs {
        read_spef -path u_pair$p [dict get $pair_views spef]
    }
} elseif {[llength [get_cells -quiet u_pair0/*]]} {
    error "u_pair0 holds cells, so the view did not stand for the partition"
}

set ::clock_tree_built 1
suppress_msg 1551
source $::project_root/constraints/ttb_top_func.sdc
set_propagated_clock [all_clocks]

# Clock reconvergence pessimism removal is off in both sessions. With it on,
# OpenSTA's slack at a pin in the flat session held only part of the credit
# that the worst path through the pin gets: at the top's load of
# u_pair2/lut_addr[2] at SS the pin read 655.59 ps and the path 665.99 ps,
# which put the view 5.6 ps over flat where it lies 4.8 ps under (run C16).
# Without it, pin and path agree in both sessions. The comparison then
# leaves out the credit of a clock path shared inside a partition, which
# flat timing has and the view cannot.
sta::set_crpr_enabled 0
update_timing

# Worst hold and setup slack (ps) over the given leaf pins, or "-" for
# a check that no path reaches
proc worst_over {pins} {
    set hold  {}
    set setup {}
    foreach pin $pins {
        foreach {property list} {slack_min hold slack_max setup} {
            set value [get_property $pin $property]
            if {$value ne "" && abs($value) < 1e20} {
                lappend $list $value
            }
        }
    }
    set result {}
    foreach list [list $hold $setup] {
        lappend result [expr {[llength $list] ? [format %.3f [tcl::mathfunc::min {*}$list]] : "-"}]
    }
    return $result
}

set out [open $::env(VIEW_OUT) w]
set count 0
foreach p $pairs {
    foreach port [get_pins u_pair$p/*] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp "^u_pair$p/(lane_|scan_|core_clk)" $name] || $direction ni {input output}} {
            continue
        }
        set far {}
        if {$direction eq "output"} {
            # The top's net: its leaf input pins outside the partition
            set net [get_nets -quiet -of_objects $port]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {![string match u_pair* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
                    && [get_property $pin direction] eq "input"} {
                    lappend far $pin
                }
            }
        } elseif {$session eq "view"} {
            set far [list $port]
        } else {
            # The partition's net of the port: its leaf input pins
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                error "no net $name inside the partition"
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                    lappend far $pin
                }
            }
        }
        if {![llength $far]} {
            continue
        }
        lassign [worst_over $far] hold setup
        if {$hold eq "-" && $setup eq "-"} {
            continue
        }
        puts $out "$name $direction $hold $setup"
        incr count
    }
}
close $out
if {$count < 100} {
    error "only $count partition pins with a timed path, so the session read too little"
}
puts "view_agreement: $session $corner, $count pins to $::env(VIEW_OUT)"
