# ============================================================================
# clock_trunk.tcl
# Core clock trunk, spine tree and column taps
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]

proc micron { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# A trunk buffer centred on a point. Detailed placement moves it onto the
# nearest free sites after the tree is built.
proc trunk_buffer { name x y } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
  set inst   [odb::dbInst_create $block $buffer $name]
  $inst setLocation [expr {round(($x - [micron [$buffer getWidth]] / 2) * $dbu)}] \
    [expr {round(($y - [micron [$buffer getHeight]] / 2) * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc buffer_input { inst } {
  return [$inst findITerm A]
}

proc buffer_output { inst } {
  return [$inst findITerm Y]
}

# ============================================================================
# Sinks of the core clock
# ============================================================================

# The port's net reaches the partitions' core_clk pins, the SRAMs and the
# top's own registers.
set port_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set sram_pins      {}
set register_pins  {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq "ttb_pair" } {
    lappend partition_pins $iterm
  } elseif { [$master isBlock] } {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $sram_pins $register_pins] {
  $iterm disconnect
}

# SRAM clock pins stay open through the tree build, so that the tree
# builder puts no SRAM on a macro tree of its own. clock_finish.tcl hangs
# each of them on the register tree of its column.
puts "Core clock: [llength $partition_pins] partition pins,\
  [llength $sram_pins] SRAM pins left open, [llength $register_pins] registers"

# ============================================================================
# Geometry: spine centre line and column centres
# ============================================================================

# Column c holds partition c in the north row and c + 4 in the south row
set partitions {}
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  regexp {(\d+)$} [$inst getName] -> index
  dict set partitions $index $iterm
}
set columns {}
for { set column 0 } { $column < 4 } { incr column } {
  set north [[dict get $partitions $column] getInst]
  set south [[dict get $partitions [expr {$column + 4}]] getInst]
  lappend columns [expr {([centre_x $north] + [centre_x $south]) / 2}]
}

set spine_y  [micron [expr {([$core yMin] + [$core yMax]) / 2}]]
set entry_x  [expr {[micron [$core xMin]] + [micron [$buffer getWidth]]}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set west_x   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# ============================================================================
# Trunk: corner pin to the spine centre, unbranched
# ============================================================================

# The port's wire climbs the west edge band to the spine, where the entry
# buffer drives the trunk east along the spine centre line.
set entry  [trunk_buffer clock_trunk_entry  $entry_x  $spine_y]
set centre [trunk_buffer clock_trunk_centre $centre_x $spine_y]
[buffer_input $entry] connect $port_net

set trunk_net [clock_net clock_trunk]
[buffer_output $entry] connect $trunk_net
[buffer_input $centre] connect $trunk_net

# ============================================================================
# Spine tree: centre to the west and east branch points
# ============================================================================

set spine_net [clock_net clock_spine]
[buffer_output $centre] connect $spine_net

set branch_nets {}
foreach side {west east} x [list $west_x $east_x] {
  set branch [trunk_buffer clock_branch_buffer_$side $x $spine_y]
  [buffer_input $branch] connect $spine_net
  set net [clock_net clock_branch_$side]
  [buffer_output $branch] connect $net
  lappend branch_nets $net
}

# ============================================================================
# Keep-out around the trunk's buffers
# ============================================================================

# Both rule nets at a trunk buffer come down to its M1 pins. Around the
# centre buffer the register logic stood at 77% density, and its GCell
# overflowed until the global router gave up the rule (GRT-0273, run
# R11). The centre and branch buffers are put on the nearest legal site
# and fixed, and four placement blockages around each keep other cells
# TOP_TRUNK_KEEPOUT_X um to each side and TOP_TRUNK_KEEPOUT_ROWS rows above
# and below. A blockage stops short of any fixed cell (taps, end caps, the
# buffer's own tap). The entry buffer stands at the core's edge among few
# cells and keeps none.
proc fix_on_row { inst } {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set best  ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$box xMin] < [$rbox xMin] || [$box xMax] > [$rbox xMax] } { continue }
    set distance [expr {abs([$rbox yMin] - [$box yMin])}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row]
    }
  }
  set row   [lindex $best 1]
  set rbox  [$row getBBox]
  set pitch [[$row getSite] getWidth]
  set x     [expr {[$rbox xMin] + round(double([$box xMin] - [$rbox xMin]) / $pitch) * $pitch}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$rbox yMin]
  $inst setPlacementStatus FIRM
  return [expr {[$rbox yMax] - [$rbox yMin]}]
}

# A blockage, cut back in x to leave out fixed cells
proc keepout_box { x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } { continue }
    set box [$inst getBBox]
    if { [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2 } { continue }
    if { [$box xMin] - $x1 >= $x2 - [$box xMax] } {
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
    }
  }
  if { $x2 > $x1 } {
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

set keepout_x [expr {round($::env(TOP_TRUNK_KEEPOUT_X) * $dbu)}]
foreach inst [list $centre [$block findInst clock_branch_buffer_west] [$block findInst clock_branch_buffer_east]] {
  set row_height [fix_on_row $inst]
  set keepout_y  [expr {$::env(TOP_TRUNK_KEEPOUT_ROWS) * $row_height}]
  set box [$inst getBBox]

  # The blockages leave the buffer's wells cut off from the rest of its
  # row, since no filler goes into them, so a tap abuts it (sign-off's well
  # check, run C3).
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TAP_CELL_NAME)] [$inst getName]_tap]
  $tap setOrient [$inst getOrient]
  $tap setLocation [$box xMax] [$box yMin]
  $tap setPlacementStatus FIRM

  set x1 [expr {[$box xMin] - $keepout_x}]
  set x2 [expr {[$box xMax] + $keepout_x}]
  keepout_box $x1 [expr {[$box yMin] - $keepout_y}] $x2 [$box yMin]
  keepout_box $x1 [$box yMax] $x2 [expr {[$box yMax] + $keepout_y}]
  keepout_box $x1 [$box yMin] [$box xMin] [$box yMax]
  keepout_box [$box xMax] [$box yMin] $x2 [$box yMax]
  puts "Trunk keep-out: [$inst getName] fixed at [micron [$box xMin]] [micron [$box yMin]] um"
}

# ============================================================================
# Column taps
# ============================================================================

# Each tap sits at its column centre, midway between the north partition's
# clock pin and its R180 south neighbour's, so the two stubs are equal. It
# also drives the root of the column's own register tree.
set tap_nets  {}
set leaf_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set x   [lindex $columns $column]
  set tap [trunk_buffer clock_tap_buffer_$column $x $spine_y]
  [buffer_input $tap] connect [lindex $branch_nets [expr {$column / 2}]]

  set tap_net [clock_net clock_tap_$column]
  [buffer_output $tap] connect $tap_net
  [dict get $partitions $column] connect $tap_net
  [dict get $partitions [expr {$column + 4}]] connect $tap_net
  lappend tap_nets $tap_net

  set root [trunk_buffer clock_leaf_root_$column $x [expr {$spine_y + 2.16}]]
  [buffer_input $root] connect $tap_net
  set leaf_net [clock_net clock_leaf_$column]
  [buffer_output $root] connect $leaf_net
  lappend leaf_nets $leaf_net
}

# The east strip, beyond the last column, has a register tree of its own,
# so that column 3's tree stays as small as the others. It hangs on the
# east branch beside the taps, since its wire from there is longer. Placement
# can leave the strip without registers, and then it gets no tree.
set east_edge [micron [[[[dict get $partitions 3] getInst] getBBox] xMax]]
set strip_registers [lmap iterm $register_pins {
  expr {[centre_x [$iterm getInst]] > $east_edge ? $iterm : [continue]}
}]
if { [llength $strip_registers] } {
  set strip_x  [expr {($east_edge + [micron [$core xMax]]) / 2}]
  set root     [trunk_buffer clock_leaf_root_4 $strip_x $spine_y]
  [buffer_input $root] connect [lindex $branch_nets 1]
  set leaf_net [clock_net clock_leaf_4]
  [buffer_output $root] connect $leaf_net
  lappend leaf_nets $leaf_net
}

# Every other register joins the tree of the nearest column. The west end
# joins column 0.
foreach iterm $register_pins {
  if { $iterm in $strip_registers } {
    $iterm connect [lindex $leaf_nets 4]
    continue
  }
  set x [centre_x [$iterm getInst]]
  set nearest 0
  for { set column 1 } { $column < 4 } { incr column } {
    if { abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest]) } {
      set nearest $column
    }
  }
  $iterm connect [lindex $leaf_nets $nearest]
}

foreach net $leaf_nets {
  puts [format "%-14s %5d registers" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

# ============================================================================
# Lane clock port buffers
# ============================================================================

# Each lane clock runs from its pin to its partition through one buffer in
# the port band, beside the partition pin.
set lane_buffer [[ord::get_db] findMaster $::env(TOP_LANE_CLOCK_BUFFER)]
set lane_clock_nets {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane_(em|had)\d+_clk$} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set pins [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq "ttb_pair" ? $iterm : [continue]}
  }]
  if { [llength $pins] != 1 || [llength [$net getITerms]] != 1 } {
    continue
  }
  set pin  [lindex $pins 0]
  set box  [$pin getBBox]
  set x    [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y    [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2 ? [micron [$core yMax]] - 0.54 \
                                                                  : [micron [$core yMin]] + 0.27}]
  set name [$bterm getName]_buffer
  set inst [odb::dbInst_create $block $lane_buffer $name]
  $inst setLocation [expr {round(($x - [micron [$lane_buffer getWidth]] / 2) * $dbu)}] \
    [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $pin disconnect
  [buffer_input $inst] connect $net
  set pin_net [clock_net [$bterm getName]_pin]
  [buffer_output $inst] connect $pin_net
  $pin connect $pin_net
  lappend lane_clock_nets $net $pin_net
}
puts "Lane clocks: [expr {[llength $lane_clock_nets] / 2}] port buffers"

# The trunk's buffers came after the supplies were connected
global_connect

# ============================================================================
# Non-default rule and layers
# ============================================================================

# Double spacing on M6 and M7, at the minimum width, for the nets along the
# spine. The kit bars a width that is an even multiple of the minimum there
# (M6.W.3, M7.W.3, run R6). The taps' nets and the stubs that clock_finish.tcl
# cuts from them keep the default rule: with the rule, global routing left
# 1,000 to 1,600 tracks of overflow on each stub at the partitions' clock
# pins and did not converge (runs R8 and R9).
create_ndr -name clock_trunk_rule -width {M1:M9 *1} \
  -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
foreach net [concat [list $port_net $trunk_net $spine_net] $branch_nets] {
  assign_ndr -ndr clock_trunk_rule -net [$net getName]
}
set trunk_nets [concat [list $port_net $trunk_net $spine_net] $branch_nets $tap_nets]

# Repair and later clock steps leave the trunk and lane clocks as built
foreach net [concat $trunk_nets $lane_clock_nets] {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst [$block getInsts] {
  if { [string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]] \
    || [string match clock_tap_* [$inst getName]] || [string match lane_*_clk_buffer [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ============================================================================
# Register trees
# ============================================================================

# The tree builder buffers only the column register nets and the ring
# clock. The lane clocks run straight from their pins to the partitions.
# Clock nets between buffers are routed on M6 and M7, so clock wires are
# estimated as M6 rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M6
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [concat [lmap net $leaf_nets { $net getName }] [list [$ring_net getName]]]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(TOP_CLOCK_TREE_BUFFERS) -clk_nets $tree_nets]
