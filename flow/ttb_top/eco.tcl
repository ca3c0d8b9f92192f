# ============================================================================
# eco.tcl
# Post-route slew, clock-slew and hold repair on the routed top
# ============================================================================

# Run by 'make top-eco' in the eco variant. TOP_ECO_SOURCE is the routed
# database of the base variant; the result is this variant's 6_1_fill.odb,
# from which the stock report and GDS steps go on.
#
# The edits are few and placed by rule, not by the resizer: the resizer
# sees no wire on the nets that it creates (EST-0027), and on run E2 its
# hold buffers ended up driving long wires, which cost 330 ps of setup once
# routed. Here
#   - a net with a sink over the slew limit gets a buffer halfway between
#     its driver and those sinks, which then drives them;
#   - a hold endpoint under the margin gets buffers beside its own pin, so
#     that each new cell drives only a stub;
#   - a clock buffer whose register pins see too slow an edge is raised one
#     size.
# Unchanged cells are locked while the new ones are legalised. Every signal
# wire is then taken off and the design routed again on the guides: those
# of the base run for untouched nets, those of an incremental global route
# for changed ones. With the untouched wires kept, an earlier trial stopped
# with DRT-1231 on a pin of an untouched net.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TOP_ECO_SOURCE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances named like a net make the SPEF's node names ambiguous, and
# read_spef then drops parts of the clock nets (STA-1652).
source $::env(FLOW_TOP)/final_fixes.tcl

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The constraints count port budgets from the built tree.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Extracted wires for the routed nets, read for each corner: a single
# read_spef leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Limits and margins (ps). Pins are found against the slew limit less a
# margin, since routing every net again moves slews a little.
set slew_limit      $::env(TOP_ECO_SLEW_LIMIT)
set slew_find       [expr { $slew_limit * (100.0 - $::env(TOP_ECO_SLEW_MARGIN)) / 100.0 }]
set hold_margin     $::env(TOP_ECO_HOLD_MARGIN)
set setup_floor     $::env(TOP_ECO_SETUP_FLOOR)
set clock_slew      $::env(TOP_ECO_CLOCK_SLEW)
set ring_clock_slew $::env(TOP_ECO_RING_CLOCK_SLEW)
set slew_buffer     $::env(TOP_ECO_SLEW_BUFFER)
set hold_buffer     $::env(TOP_ECO_HOLD_BUFFER)

proc eco_report { when } {
  puts "eco $when: max slew violations [sta::max_slew_violation_count]"
  puts "eco $when: max capacitance violations [sta::max_capacitance_violation_count]"
  foreach corner $::env(CORNERS) {
    puts [format "eco %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}
eco_report before

# ============================================================================
# Snapshot
# ============================================================================

# Master and place of every cell and the pins of every signal net, so that
# changed cells and nets can be told apart after the edits.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]\
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  dict set nets_before [$net getName] [net_pins $net]
}

# The incremental global route starts from the base run's routes and gives
# guides to the nets that change until -end_incremental.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_TOP)/route_layers.tcl
global_route -start_incremental

# ============================================================================
# Helpers
# ============================================================================

proc micron { dbu_value } {
  return [expr { double($dbu_value) / $::dbu }]
}

# A top-level port, not a pin of an instance
proc is_port { name } {
  return [expr { [get_pins -quiet $name] eq "" && [get_ports -quiet $name] ne "" }]
}

# Centre of a pin of an instance or of a port (by name), in microns
proc pin_point { name } {
  if { [is_port $name] } {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
  } else {
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  }
  return [list [micron [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
               [micron [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# The point on a row nearest to x y (microns). Rows stop at the keep-outs
# around partitions and SRAMs, so the point lies where a cell can stand.
proc nearest_row_point { x y } {
  set best {}
  set px [expr { round($x * $::dbu) }]
  set py [expr { round($y * $::dbu) }]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx [expr { min(max($px, [$box xMin]), [$box xMax] - 2 * $::dbu) }]
    set ry [expr { min(max($py, [$box yMin]), [$box yMax]) }]
    set d [expr { abs($rx - $px) + abs($ry - $py) }]
    if { $best eq {} || $d < [lindex $best 0] } {
      set best [list $d $rx $ry]
    }
  }
  return [list [micron [lindex $best 1]] [micron [lindex $best 2]]]
}

proc pin_names { pins } {
  return [lmap pin $pins { get_full_name $pin }]
}

# Pins over the slew limit at a corner, read from the checker's report
proc slew_violators { corner } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc find_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc is_clock_net { net } {
  return [expr { [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" }]
}

# ============================================================================
# 1. Clock slew
# ============================================================================

# The clock check judges register pins at the typical corner, which the
# flow does not load; TOP_ECO_CLOCK_SLEW is its limit carried to the slow
# corner. The register pins over it on one leaf net get a clock buffer of
# their own at their centre, so that the leaf's long wire ends at that
# buffer's input and the pins see short stubs. On run R11 the ring clock's
# leaf buffers stood 114 um from their registers at the die's west edge;
# a larger leaf buffer (run E4) left its pins over the limit.
# The ring clock's registers stand at the die's west edge on long leaf
# wires, and routing every net again moved one of them from under the
# limit to 60.4 ps at TT on run C19, so they are found with a larger
# margin (TOP_ECO_RING_CLOCK_SLEW).
set ring_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock ring_clk -clock_pins] {
  dict set ring_clock_pins [get_full_name $pin] 1
}
set clock_groups [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  set limit $clock_slew
  if { [dict exists $ring_clock_pins [get_full_name $pin]] } {
    set limit $ring_clock_slew
  }
  if { $slew <= $limit } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    continue
  }
  puts [format "eco: clock pin %s %.1f ps at slow, on %s from %s" \
    [get_full_name $pin] $slew [get_full_name $net] [get_full_name $driver]]
  dict lappend clock_groups [get_full_name $net] [get_full_name $pin]
}
# The pins of one net are split where two neighbours, taken in x order,
# lie more than TOP_ECO_CLOCK_SPAN um apart, and each group gets its own
# buffer. One buffer at the centre of a whole net left a ring reset flop
# 137 um from it on run C3 (118.7 ps at TT).
set clock_span    $::env(TOP_ECO_CLOCK_SPAN)
set clock_buffers 0
dict for {net_name names} $clock_groups {
  set points [lsort -real -index 1 [lmap name $names { concat [list $name] [pin_point $name] }]]
  set clusters {}
  set cluster  {}
  foreach point $points {
    if { [llength $cluster] } {
      lassign [lindex $cluster end] -> px py
      lassign $point -> x y
      if { abs($x - $px) + abs($y - $py) > $clock_span } {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $point
  }
  lappend clusters $cluster

  foreach cluster $clusters {
    set cx 0.0
    set cy 0.0
    foreach point $cluster {
      lassign $point -> x y
      set cx [expr { $cx + $x / [llength $cluster] }]
      set cy [expr { $cy + $y / [llength $cluster] }]
    }
    set pins     [lmap point $cluster { lindex $point 0 }]
    set location [nearest_row_point $cx $cy]
    set name     eco_clock_$clock_buffers
    insert_buffer -buffer_cell $::env(TOP_ECO_CLOCK_BUFFER) \
      -load_pins [get_pins $pins] -location $location \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the names given, so the new net is
    # found from a load pin.
    [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]] setSigType CLOCK
    puts [format "eco: %s on %s at %.2f %.2f for %d register clock pins" \
      $name $net_name {*}$location [llength $pins]]
    incr clock_buffers
  }
}
puts "eco: $clock_buffers clock buffers"

# Clock balance on the extracted wires. The tree's delay buffers from
# clock_finish.tcl (clock_leaf_delay_* at the column register roots,
# clock_stub_delay_* on the partitions' stubs) take, one at a time and in
# two passes, the size among TOP_ECO_BALANCE_BUFFERS that brings the
# groups' mean arrivals at the slow corner closest together: each column's
# registers, and each column's two partitions' registers (core_clk pins
# plus the view's insertion delay). On run C3 the placement estimates of
# the tree step left the routed column means 33 ps apart.
proc leaf_column { net } {
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    if { [regexp {^clock_leaf_(\d)$} [$net getName] -> column] } {
      return $column
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return -1
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" } {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set pair_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if { ![string match *ttb_pair* [file tail $file]] } {
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {pin\("?core_clk"?\)\s*\{(.*?)\n    \}} $text -> clock_pin
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $kind]
    regexp $pattern $clock_pin -> value
    lappend values $value
  }
  set pair_latency [mean $values]
}
if { $pair_latency eq "" } {
  utl::error FLW 821 "No ttb_pair view among SLOW_LIB_FILES"
}

set balance_groups [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  set column [leaf_column [$clock getNet]]
  if { $column >= 0 } {
    dict lappend balance_groups "registers $column" [get_pins [$inst getName]/CLK]
  }
}
for { set column 0 } { $column < 4 } { incr column } {
  dict set balance_groups "partitions $column" \
    [get_pins [list u_pair$column/core_clk u_pair[expr { $column + 4 }]/core_clk]]
}

proc group_means { } {
  set means {}
  dict for {group pins} $::balance_groups {
    set mean [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
    if { [lindex $group 0] eq "partitions" } {
      set mean [expr { $mean + $::pair_latency }]
    }
    lappend means $mean
  }
  return $means
}

proc group_spread { } {
  set means [group_means]
  return [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
}

set knobs [lsort [lmap cell [get_cells -quiet {clock_leaf_delay_* clock_stub_delay_*}] {
  get_full_name $cell }]]
puts [format "eco: clock groups %s ps, spread %.1f ps, %d delay buffers" \
  [join [lmap m [group_means] { format %.1f $m }] " "] [group_spread] [llength $knobs]]
foreach pass {1 2} {
  foreach knob $knobs {
    set db_knob [$block findInst $knob]
    set untouchable [$db_knob isDoNotTouch]
    $db_knob setDoNotTouch 0
    set master [get_property [get_cells $knob] ref_name]
    set best [list [group_spread] $master]
    foreach candidate $::env(TOP_ECO_BALANCE_BUFFERS) {
      replace_cell $knob $candidate
      set spread [group_spread]
      if { $spread < [lindex $best 0] - 0.1 } {
        set best [list $spread $candidate]
      }
    }
    replace_cell $knob [lindex $best 1]
    $db_knob setDoNotTouch $untouchable
    if { [lindex $best 1] ne $master } {
      puts [format "eco: clock balance pass %d, %s %s (was %s), spread %.1f ps" \
        $pass $knob [lindex $best 1] $master [lindex $best 0]]
    }
  }
}
puts [format "eco: clock groups %s ps, spread %.1f ps" \
  [join [lmap m [group_means] { format %.1f $m }] " "] [group_spread]]

# ============================================================================
# Estimates
# ============================================================================

# Placement estimates first, then the extracted wires over them: a net that
# a later edit changes is estimated again from placement, where the
# resizer alone would give it no wire at all (EST-0027). The clock buffers
# are raised before this, since replace_cell leaves the estimates stale
# (EST-0104).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report estimated

# ============================================================================
# 2. Slew
# ============================================================================

# Violating sinks are grouped by net. The new buffer stands halfway between
# the driver and their centre and drives those sinks; the driver keeps the
# others and the new buffer.
set slew_nets [dict create]
set_max_transition $slew_find [current_design]
foreach corner $::env(CORNERS) {
  foreach name [slew_violators $corner] {
    set pin [find_pin $name]
    if { $pin eq "" } {
      puts "eco: slew pin $name not found"
      continue
    }
    if { [is_port $name] } {
      set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    } else {
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if { $net eq "" || [is_clock_net $net] } {
      continue
    }
    dict lappend slew_nets [get_full_name $net] $name
  }
}
set_max_transition $slew_limit [current_design]

set slew_buffers 0
dict for {net_name sinks} $slew_nets {
  set sinks [lsort -unique $sinks]
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    puts "eco: $net_name has [llength $drivers] drivers, not buffered"
    continue
  }
  set loads {}
  set port_load 0
  foreach name $sinks {
    if { [is_port $name] } {
      set port_load 1
    } else {
      lappend loads [get_pins $name]
    }
  }
  lassign [pin_point [get_full_name $drivers]] dx dy
  set cx 0.0
  set cy 0.0
  set points [lmap name $sinks { pin_point $name }]
  foreach point $points {
    set cx [expr { $cx + [lindex $point 0] / [llength $points] }]
    set cy [expr { $cy + [lindex $point 1] / [llength $points] }]
  }
  set location [nearest_row_point [expr { ($dx + $cx) / 2 }] [expr { ($dy + $cy) / 2 }]]
  set name eco_slew_$slew_buffers
  if { $port_load } {
    # An output port: the buffer goes in front of the port, taking the
    # whole net's far end.
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if { [llength $loads] == 0 } {
      insert_buffer -buffer_cell $slew_buffer -net $net_name -location $location \
        -buffer_name $name -net_name ${name}_net
      puts "eco: $name on port net $net_name at $location"
      incr slew_buffers
      continue
    }
  }
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  puts [format "eco: %s on %s (%s) at %.2f %.2f for %s" $name $net_name \
    [get_full_name $drivers] {*}$location [join $sinks {, }]]
  incr slew_buffers
}
puts "eco: $slew_buffers slew buffers"

# ============================================================================
# 2b. Early register clocks
# ============================================================================

# A register clock pin of the core clock that the tree clocks more than
# TOP_ECO_EARLY_CLOCK ps before the mean of those pins at the slow corner
# is clocked later, one step a pass while it is still early. On run C6 two
# registers stood alone 46 and 32 ps before that mean
# (u_latency.last_word[5], u_core_reset.first_stage), the next 17 ps, and
# the first set the core clock's whole-chip skew in flat timing (105.7 ps
# against 100 ps). A lone early pin gets a delay buffer beside it. Where
# most of one leaf's registers are early, the whole leaf is late enough
# with one buffer ahead of its leaf buffer: on run C8 the step gave 313
# pins of column 1 a buffer each, since their leaves were 25 to 34 ps
# early as a group. A net whose loads include a tree buffer or a clock
# gate is no leaf, since a buffer ahead of its driver would delay the
# branches below it too (run C9: a level-4 buffer that also clocked one
# register). This runs ahead of the hold repair, which then sees
# the later clocks.
# A net is a leaf when no load on it drives a clock net in turn, such as a
# buffer of the tree or a clock gate: delaying its driver then delays only
# that net's own registers.
proc is_leaf_net { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" \
        && [[$other getNet] getSigType] eq "CLOCK" } {
        return 0
      }
    }
  }
  return 1
}

proc register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    if { [string match */CLK [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

set early_buffers 0
set early_leaves  0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set pins [register_clock_pins]
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) }]
  # Early pins and all register pins, by the net that clocks them
  set early [dict create]
  set registers [dict create]
  foreach pin $pins arrival $arrivals {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr registers $net
    if { $arrival < $mean - $::env(TOP_ECO_EARLY_CLOCK) } {
      dict lappend early $net [get_full_name $pin] $arrival
    }
  }
  if { [dict size $early] == 0 } {
    break
  }
  dict for {net_name found} $early {
    set count [expr { [llength $found] / 2 }]
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    set leaf_buffer ""
    if { [llength $driver] == 1 && 2 * $count > [dict get $registers $net_name] \
      && [is_leaf_net $net_name] } {
      set leaf_buffer [get_full_name [get_cells -of_objects $driver]]
      set input [get_pins -quiet $leaf_buffer/A]
      if { $input eq "" || [string match eco_* $leaf_buffer] } {
        set leaf_buffer ""
      }
    }
    if { $leaf_buffer ne "" } {
      set input_net [get_full_name [get_nets -of_objects $input]]
      set location [nearest_row_point {*}[pin_point $leaf_buffer/A]]
      set buffer eco_early_leaf_$early_leaves
      insert_buffer -buffer_cell $::env(TOP_ECO_EARLY_BUFFER) -load_pins $input \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      [sta::sta_to_db_net [get_nets -of_objects $input]] setSigType CLOCK
      puts [format "eco: %s ahead of %s on %s, %d of %d registers early, mean %.1f ps" \
        $buffer $leaf_buffer $input_net $count [dict get $registers $net_name] $mean]
      incr early_leaves
      continue
    }
    foreach {name arrival} $found {
      set location [nearest_row_point {*}[pin_point $name]]
      set buffer eco_early_$early_buffers
      insert_buffer -buffer_cell $::env(TOP_ECO_EARLY_BUFFER) -load_pins [get_pins $name] \
        -location $location -buffer_name $buffer -net_name ${buffer}_net
      [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]] setSigType CLOCK
      puts [format "eco: %s at %s, clock %.1f ps against a mean of %.1f ps" \
        $buffer $name $arrival $mean]
      incr early_buffers
    }
  }
}
puts "eco: $early_leaves early leaf buffers"
puts "eco: $early_buffers early clock buffers"

# ============================================================================
# 3. Hold
# ============================================================================

# Endpoints under the margin at any corner get a buffer beside their pin,
# one more a pass while the slack is still short, while setup keeps the
# floor. The nets that an edit cuts are estimated from placement.
# Path ends are read out before any other query, which would free them.
#
# Endpoints whose worst hold path starts at a partition pin take
# TOP_ECO_PARTITION_HOLD_MARGIN instead. It was set when such a path read
# some 14 ps less hold in flat timing than through the partition's timing
# view (run E4: +7.5 ps here, -6.4 ps flat, at
# g_pair[1].u_bank.u_bank/wdata_in[26]). The fast view now takes its
# clock-to-output arcs from the early path and reads 0.2 to 3.1 ps more
# than flat on every such pin (run V2), so the margin is real margin on the
# paths from a partition to the SRAMs' pins.
proc from_partition { name } {
  set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
  return [expr { $inst ne "NULL" && [[$inst getMaster] isBlock] }]
}

# Endpoints on an SRAM's pin take TOP_ECO_SRAM_HOLD_MARGIN at least. The
# SRAMs' pins stand close together on one edge, and routing every net again
# moved hold there by more than the plain margin: run C26's
# g_pair[6].u_bank.u_bank/raddr_in[3] read 8 ps or more here and -3.5 ps
# at sign-off, as E9's raddr_in[6] had gone from +0.5 to -3.4 ps.
proc at_sram { name } {
  set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
  return [expr { $inst ne "NULL" && [[$inst getMaster] isBlock]
                 && [[$inst getMaster] getName] ne "ttb_pair" }]
}

proc hold_endpoints { margin partition_margin sram_margin } {
  set found {}
  foreach path_end [find_timing_paths -path_delay min \
                      -slack_max [expr { max($margin, $partition_margin, $sram_margin) }] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend found [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]
  }
  set ends {}
  foreach {end start slack} $found {
    set limit [expr { [from_partition $start] ? $partition_margin : $margin }]
    if { [at_sram $end] } {
      set limit [expr { max($limit, $sram_margin) }]
    }
    if { $slack < $limit } {
      lappend ends $end $slack
    }
  }
  return $ends
}

set hold_buffers 0
set hold_skipped {}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set ends [hold_endpoints $hold_margin $::env(TOP_ECO_PARTITION_HOLD_MARGIN) \
              $::env(TOP_ECO_SRAM_HOLD_MARGIN)]
  if { [llength $ends] == 0 } {
    break
  }
  foreach {name slack} $ends {
    if { $name in $hold_skipped } {
      continue
    }
    set pin [find_pin $name]
    set setup [get_property $pin slack_max]
    if { $setup < $setup_floor } {
      puts [format "eco: hold %s %.1f ps left, setup %.1f ps" $name $slack $setup]
      lappend hold_skipped $name
      continue
    }
    if { [is_port $name] } {
      lappend hold_skipped $name
      puts [format "eco: hold at port %s %.1f ps left" $name $slack]
      continue
    }
    set location [nearest_row_point {*}[pin_point $name]]
    set buffer eco_hold_$hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: %s at %s, hold %.1f ps, setup %.1f ps" $buffer $name $slack $setup]
    incr hold_buffers
  }
}
puts "eco: $hold_buffers hold buffers"
eco_report edited

# ============================================================================
# Legalisation
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED"
       && [dict exists $cells_before $name]
       && [dict get $cells_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, \
  [expr { [llength [$block getInsts]] - [llength $locked] }] free or fixed"

set padding [env_var_or_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]
if { $padding ne "" } {
  set_placement_padding -global -left $padding -right $padding
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The edits once placed: estimates on the changed nets, extracted wires on
# the rest
eco_report placed
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Routing
# ============================================================================

set changed {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets changed: [lrange $changed 0 40]"

global_route -end_incremental

# The block's signal layers for detailed routing are the flow's M2 to M7,
# as route_layers.tcl sets them for global routing; the detailed router
# stops on a guide outside them (DRT-0155, run C11).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if { [env_var_equals TOP_ECO_DRY 1] } {
  write_db $::env(OBJECTS_DIR)/eco_placed.odb
  puts "eco: dry run, not routed"
  exit
}

foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: every signal net routed again"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Detailed routing is the long step: a retry can start from here.
write_db $::env(OBJECTS_DIR)/eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

# ============================================================================
# 4. Hold on the routed wires
# ============================================================================

# Routing every net again moves hold by some ps: on run C26 an SRAM address
# pin read 8 ps or more before this route and -3.5 ps at sign-off after it.
# The routed database is extracted again, and each endpoint under
# TOP_ECO_ROUTED_HOLD_MARGIN at any corner gets a buffer beside its pin.
# Only the nets whose pins changed are routed again, on the routes of the
# others (run E9's way, 0 violations on C2). A router stop on an untouched
# net (DRT-1231) routes every signal net again instead. Three rounds at
# most; endpoints still short stay in the log and in sign-off's slack
# check.
#
# The extraction runs in a session of its own on a copy of the database:
# extract_parasitics encodes every wire of the database that it reads anew,
# and the router breaks on kept wires so encoded (run E9: 1.3 million
# violations in its first pass).
proc routed_parasitics { round } {
  set odb    $::env(OBJECTS_DIR)/eco_routed_$round.odb
  set spef   $::env(OBJECTS_DIR)/eco_routed_$round.spef
  set script $::env(OBJECTS_DIR)/eco_extract_$round.tcl
  write_db $odb
  set out [open $script w]
  puts $out "read_db $odb"
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/6_0_eco_extract_$round.log 2>@1
  if { ![file exists $spef] } {
    error "eco: extraction of round $round wrote no $spef"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc signal_nets_changed { before } {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
      lappend changed $net
    }
  }
  return $changed
}

set routed_margin $::env(TOP_ECO_ROUTED_HOLD_MARGIN)
for { set round 1 } { $round <= 3 } { incr round } {
  routed_parasitics $round
  eco_report "routed $round"
  set ends [hold_endpoints $routed_margin $routed_margin $routed_margin]
  if { [llength $ends] == 0 } {
    puts "eco: routed round $round, no hold endpoint under $routed_margin ps"
    break
  }

  set nets_routed [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets_routed [$net getName] [net_pins $net]
  }
  set cells_routed [dict create]
  foreach inst [$block getInsts] {
    dict set cells_routed [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  set added 0
  foreach {name slack} $ends {
    set pin [find_pin $name]
    set setup [get_property $pin slack_max]
    if { $setup < $setup_floor || [is_port $name] } {
      puts [format "eco: routed round %d, hold %s %.1f ps left, setup %.1f ps" $round $name $slack $setup]
      continue
    }
    set location [nearest_row_point {*}[pin_point $name]]
    set buffer eco_hold_$hold_buffers
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
      -buffer_name $buffer -net_name ${buffer}_net
    puts [format "eco: routed round %d, %s at %s, hold %.1f ps, setup %.1f ps" \
      $round $buffer $name $slack $setup]
    incr hold_buffers
    incr added
  }
  if { $added == 0 } {
    global_route -end_incremental
    break
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED"
         && [dict exists $cells_routed $name]
         && [dict get $cells_routed $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [signal_nets_changed $nets_routed]
  puts "eco: routed round $round, [llength $changed] nets changed:\
    [lrange [lmap net $changed { $net getName }] 0 40]"
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach net $changed {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_$round.rpt \
                  -output_maze $::env(RESULTS_DIR)/maze_$round.log -verbose 1 {*}$route_args } message] } {
    puts "eco: routed round $round, detailed route stopped ($message); every signal net routed again"
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_$round.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_$round.log -verbose 1 {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$round.log
  if { ![design_is_routed] } {
    error "Design has unrouted nets after routed round $round."
  }
}
puts "eco: $hold_buffers hold buffers in all"

# ============================================================================
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
