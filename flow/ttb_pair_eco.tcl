# ============================================================================
# ttb_pair_eco.tcl
# Post-route setup and hold repair on the routed partition
# ============================================================================

# Run by 'make pair-eco' in the partition's eco variant. PAIR_ECO_SOURCE is
# the routed database of the base variant and PAIR_ECO_SPEF that run's
# final extraction of it; the result is this variant's 6_1_fill.odb, from
# which the stock report and GDS steps go on.
#
# The flow repairs setup on estimated wires after the tree and after the
# global route, where the ring's range compare read -22 and -26 ps, and
# the routed partition then read -2.1 ps at SS (run C27). Here the cells
# of the routed partition are sized against the extracted wires, and only
# the nets whose pins changed are routed again: every other wire is kept.
# The parasitics are read from the base run's SPEF, not extracted in this
# session, since extract_parasitics encodes every wire of the database
# anew and the router then breaks on the kept wires (run E9).
#
# This file lies outside flow/ttb_pair, so the base variant's stages keep
# their checksum; 'make pair-eco' has a checksum of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(PAIR_ECO_SOURCE)

set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(PAIR_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PAIR_ECO_SPEF)
}

proc eco_report { when } {
  foreach corner $::env(CORNERS) {
    puts [format "pair eco %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}
eco_report before

# Master and place of every cell and the pins of every signal net, so that
# changed cells and nets can be told apart after the repair.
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

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ============================================================================
# Repair
# ============================================================================

# Sizing and pin swaps only: no new buffer, so that no new net needs room.
# Hold is repaired to its own margin after, where sizing took it.
repair_timing -setup -setup_margin $::env(PAIR_ECO_SETUP_MARGIN) \
  -sequence "sizeup,swap" -verbose
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(PAIR_ECO_HOLD_MARGIN) -verbose
set_dont_use $delay_cells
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
puts "pair eco: [llength $locked] cells locked,\
  [expr { [llength [$block getInsts]] - [llength $locked] }] free or fixed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
    lappend changed $net
  }
}
puts "pair eco: [llength $changed] nets changed:\
  [lrange [lmap net $changed { $net getName }] 0 40]"

global_route -end_incremental

# The incremental global route has taken the wires off the nets that it
# routed again; any changed net still holding one loses it too.
foreach net $changed {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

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
source $::env(FLOW_COMMON)/connect_supplies.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
