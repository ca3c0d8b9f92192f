# ============================================================================
# eco.tcl
# Post-route slew, capacitance and hold repair
# ============================================================================

# Run by 'make top-eco' in the eco variant. TOP_ECO_SOURCE is the routed
# database of the base variant; the result is this variant's 6_1_fill.odb,
# from which the stock report and GDS steps go on. make signoff does not
# call it.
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
# read_spef leaves the fast corner's hold a few ps off. New nets carry no
# wire load until the final report extracts again (EST-0027); the margins
# allow for that.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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
# changed cells and nets can be told apart after repair.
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

# ============================================================================
# Repair
# ============================================================================

source $::env(FASTROUTE_TCL)
source $::env(FLOW_TOP)/route_layers.tcl
global_route -start_incremental

# Hold on the partitions' scan inputs. A chain reaches its partition pin
# from the port through buffers, or straight across the band without rows,
# where repair cannot place one. A pin under the margin gets two buffers in
# the core row nearest to it, ahead of hold repair.
proc nearest_row_point { x y } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr { min(max($x, [$box xMin]), [$box xMax]) }]
    set py [expr { min(max($y, [$box yMin]), [$box yMax]) }]
    set d [expr { abs($px - $x) + abs($py - $y) }]
    if { $best eq {} || $d < [lindex $best 0] } {
      set best [list $d $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc driven_by_buffer_or_port { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [string match BUF* [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

set hold_buffer BUFx2_ASAP7_75t_R
set port_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { ![string match scan_in* [[$iterm getMTerm] getName]] || $net eq "NULL"
         || ![driven_by_buffer_or_port $net] } {
      continue
    }
    set slack [get_property $pin slack_min]
    puts [format "eco: %s hold slack %.1f ps" [get_full_name $pin] $slack]
    if { $slack >= $::env(HOLD_SLACK_MARGIN) } {
      continue
    }
    set box [$iterm getBBox]
    lassign [nearest_row_point [expr { ([$box xMin] + [$box xMax]) / 2 }] \
               [expr { ([$box yMin] + [$box yMax]) / 2 }]] x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    set name eco_hold_[string map {/ _ [ _ ] _} [get_full_name $pin]]
    foreach stage {0 1} {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
        -buffer_name ${name}_$stage -net_name ${name}_$stage
      incr port_buffers
    }
  }
}
puts "eco: $port_buffers hold buffers at partition pins"

# Port nets run to partition pins across the band without rows, where no
# buffer can be placed, so repair leaves them alone.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if { [worst_slack -max] < 0 } {
  repair_timing -setup
}

foreach net $port_nets {
  $net setDoNotTouch 0
}
eco_report repaired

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

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed, moved or are new get new guides. Every signal
# net then loses its wires and the whole design is routed again on the
# guides. With the untouched wires kept, the first pass grew to 504,000
# violations (run E1), and on a database with no change at all it stopped
# at 40% with DRT-1231 on a pin of an untouched net.
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
    incr changed
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets changed, every signal net routed again"

global_route -end_incremental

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
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
