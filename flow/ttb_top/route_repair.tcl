# ============================================================================
# route_repair.tcl
# Design and timing repair on global-route parasitics, in two rounds
# ============================================================================

# Routes through the spine take detours of two to three times their
# half-perimeter (run R6: a 147 um net routed in 475 um, a four-sink clock
# leaf in 135 um), which placement's estimates don't see. Each round repairs
# slew, capacitance, setup and hold on the routes of the global route before
# it, and then routes the whole design again: incremental rerouting during
# repair stopped with GRT-0228 (an edge usage of 65535, an underflow). The
# second round repairs what the first round's new routes changed, since in
# run R6 a single round ended 64 ps short of hold after the new route.
# A hold margin of 20 ps on these routes found 4,249 endpoints, and hold
# repair then stalled on one for over 1,400 passes, so repair keeps the
# flow's margin and at most TOP_ROUTE_HOLD_BUFFERS percent of new buffers.

set block [ord::get_db_block]

proc route_report { when } {
  puts [format "route_repair %s: %d slew, %d capacitance violations" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner $::env(CORNERS) {
    puts [format "route_repair %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# repair_design places a long net's buffers along its route, and routes
# over a partition then put them more than 100 rows from any free site,
# where its own legalisation stops (DPL-0036, run R7). Every cell that
# stands on no row then goes to the nearest point of a row, and the design
# is legalised and routed again before timing repair.
proc move_onto_rows { } {
  set block [ord::get_db_block]
  set rows {}
  set rows_at [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set segment [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend rows $segment
    dict lappend rows_at [$box yMin] $segment
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set on_row 0
    if { [dict exists $rows_at $y] } {
      foreach row [dict get $rows_at $y] {
        lassign $row x0 y0 x1 y1
        if { $x >= $x0 && $x + $width <= $x1 } {
          set on_row 1
          break
        }
      }
    }
    if { $on_row } {
      continue
    }
    set best {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set px [expr { min(max($x, $x0), $x1 - $width) }]
      set d [expr { abs($px - $x) + abs($y0 - $y) }]
      if { $best eq {} || $d < [lindex $best 0] } {
        set best [list $d $px $y0]
      }
    }
    # Within a row's height the legaliser finds a site unaided
    if { [lindex $best 0] > 300 } {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "route_repair: $moved cells moved onto rows"
}

# Port nets run straight from the pins to the partitions or the port
# buffers, and are left as placed.
proc hold_port_nets { untouchable } {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      $net setDoNotTouch $untouchable
    }
  }
}

# Clock nets are not repaired by repair_design. A clock buffer whose sinks
# see more than TOP_CLOCK_LEAF_SLEW (ps, slow corner) on the routes is
# raised to the largest tree buffer.
proc size_clock_leaves { } {
  set strongest [lindex $::env(TOP_CLOCK_TREE_BUFFERS) end]
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isDoNotTouch] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] || $master eq $strongest || [$inst isDoNotTouch] } {
      continue
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $::env(TOP_CLOCK_LEAF_SLEW) } {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$strongest] 0]
      incr sized
    }
  }
  puts "route_repair: $sized clock buffers raised to $strongest"
}

proc route_round { round } {
  estimate_parasitics -global_routing
  route_report "round $round, before"

  hold_port_nets 1
  if { [catch { repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) } error] } {
    puts "route_repair: repair_design stopped: $error"
    move_onto_rows
    detailed_placement
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    route_report "round $round, after design repair"
  }
  repair_timing_helper -max_buffer_percent $::env(TOP_ROUTE_HOLD_BUFFERS)
  hold_port_nets 0

  # A cell swapped outside the resizer leaves the routes' parasitics stale
  # (EST-0104), so clock buffers are sized last, ahead of the new route.
  if { $round == 1 } {
    size_clock_leaves
  }

  # Detailed placement moves cells off their routes, which are only
  # estimated again after the next global route.
  move_onto_rows
  detailed_placement
  check_placement

  # The last global route gives the detailed router its guides, and routes
  # the register trees' nets first (tree_route.tcl).
  if { $round == 2 } {
    ::tree_route_first
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_round_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  route_report "round $round, after"
  if { $round == 2 } {
    ::tree_route_restore
  }
}

route_round 1
route_round 2
write_guides $::env(RESULTS_DIR)/route.guide
