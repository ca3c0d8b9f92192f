# ============================================================================
# clock_finish.tcl
# SRAM clocks, column balance and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_centre { box } {
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Column of a clock net: the clock_leaf_<c> net at the top of its branch, or
# -1 for a net that no column tree drives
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

# Late clock arrival at a pin, in ps
proc clock_arrival { pin_name } {
  return [sta::pin_property [get_pins $pin_name] arrival_max_rise]
}

proc mean { values } {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Column register trees
# ============================================================================

# Leaf buffers are those that clock registers directly
set leaf_buffers {}
set column_registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    continue
  }
  set column [leaf_column [$clock getNet]]
  if { $column < 0 } {
    continue
  }
  dict lappend column_registers $column "[$inst getName]/CLK"
  set driver [[$clock getNet] getFirstOutput]
  if { $driver ne "NULL" } {
    dict set leaf_buffers [[$driver getInst] getName] $column
  }
}

# ============================================================================
# SRAM clocks on the register trees
# ============================================================================

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from
# the level above the nearest leaf buffer of its column, so that the SRAM
# is clocked with the registers around it. The pin's 25 fF would slow a
# leaf buffer that also drives registers.
set columns {}
for { set column 0 } { $column < 4 } { incr column } {
  set north [[$block findInst u_pair$column] getBBox]
  set south [[$block findInst u_pair[expr {$column + 4}]] getBBox]
  lappend columns [expr {([lindex [box_centre $north] 0] + [lindex [box_centre $south] 0]) / 2}]
}

set sram_buffer [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "ttb_pair" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" || ![string match *clk [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [box_centre [$iterm getBBox]] pin_x pin_y
    set column 0
    for { set c 1 } { $c < 4 } { incr c } {
      if { abs($pin_x - [lindex $columns $c]) < abs($pin_x - [lindex $columns $column]) } {
        set column $c
      }
    }

    set nearest  ""
    set distance 1e9
    dict for {name leaf_column} $leaf_buffers {
      if { $leaf_column != $column } {
        continue
      }
      lassign [box_centre [[$block findInst $name] getBBox]] x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if { $d < $distance } {
        set nearest  $name
        set distance $d
      }
    }
    set feed [[[[$block findInst $nearest] findITerm A] getNet] getName]

    # The buffer stands just outside the SRAM's pin edge and its 1.08 um
    # keep-out
    set box  [$inst getBBox]
    set side [expr {$pin_x < [lindex [box_centre $box] 0] ? -1 : 1}]
    set x    [expr {$pin_x + $side * 2.0}]
    set name "clock_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $feed]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%-44s column %d, from %s" [$inst getName]/[[$iterm getMTerm] getName] $column $feed]
  }
}
detailed_placement

# ============================================================================
# Column balance
# ============================================================================

# The partitions' registers are clocked their own insertion delay after the
# core_clk pin, the mean of the view's shortest and longest paths. Every
# column's register tree and every column's pair of partitions is brought
# to one common arrival, the latest among them, within a window of
# TOP_CLOCK_BALANCE_TOLERANCE (ps): a register tree is delayed by buffers
# at its root, a pair of partitions by buffers on the stub that drives both
# core_clk pins, so they stay matched.
#
# Run C3 balanced each column's partitions to its own registers, and a
# single BUFx4 step overshot (partitions 14 to 21 ps early, 50 to 57 ps late
# with it), so the buffers were taken out. Routed, its column register
# means then lay 33 ps apart (393.9 to 427.2 ps at SS) and the partitions
# up to 40 ps before them, which set the core clock's whole-chip skew
# (126.4 ps in flat timing). Here each step tries every size of
# TOP_CLOCK_DELAY_BUFFER, the tree's buffers and TOP_CLOCK_BUFFER, a
# stronger one adding less delay, and keeps the one that leaves the group
# closest to the common arrival; a step that brings it no closer is taken
# out, and the group ends there.
set pair_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if { ![string match *ttb_pair* [file tail $file]] } {
    continue
  }
  set text [read [set channel [open $file]]]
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
  utl::error FLW 811 "No ttb_pair view among SLOW_LIB_FILES"
}
puts [format "Partition insertion delay %.1f ps" $pair_latency]

# One delay buffer of the given cell on a clock net, driving the given loads
# or all of them; returns the buffer
proc insert_delay { net loads x y name cell } {
  set options [list -buffer_cell $cell -net $net \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
  if { [llength $loads] } {
    lappend options -load_pins [get_pins $loads]
  }
  insert_buffer {*}$options
  # insert_buffer appends a number to the name. The new buffer is on the
  # net either way round, so it is looked for there alone.
  foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
    set inst [$iterm getInst]
    if { [string match ${name}* [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 812 "Delay buffer $name not found after insertion"
}

# Takes a delay buffer out again. The net that insert_buffer made is the
# one dropped, so the tree's own net names stay.
proc remove_delay { inst } {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if { [string match *_out* [$input getName]] } {
    set keep $output
    set drop $input
  } else {
    set keep $input
    set drop $output
  }
  set untouchable [expr {[$keep isDoNotTouch] || [$drop isDoNotTouch]}]
  $keep setDoNotTouch 0
  $drop setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $drop
  $keep setDoNotTouch $untouchable
}

# Mean arrival of a group: a column's registers, or its two partitions'
# registers (core_clk pins plus the view's insertion delay)
proc group_arrival { column side } {
  upvar #0 balance_registers registers balance_latency pair_latency
  if { $side eq "registers" } {
    return [mean [lmap pin [dict get $registers $column] { clock_arrival $pin }]]
  }
  return [expr {[mean [lmap pin [partition_pins $column] { clock_arrival $pin }]] + $pair_latency}]
}

proc partition_pins { column } {
  return [list u_pair$column/core_clk u_pair[expr {$column + 4}]/core_clk]
}

# The net that a new delay buffer of a group goes on: the output of the
# register root's last delay buffer, or the net at the partitions' pins
proc group_net { column side } {
  set block [ord::get_db_block]
  if { $side eq "partitions" } {
    return [[[$block findInst u_pair$column] findITerm core_clk] getNet]
  }
  set net [$block findNet clock_leaf_$column]
  while { 1 } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match clock_leaf_delay_${column}_* [[$iterm getInst] getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next eq "NULL" } {
      return $net
    }
    set net $next
  }
}

# A delay buffer for a group, beside the column's register root. The stub
# nets keep their dont_touch.
proc place_delay { column side name cell } {
  set block [ord::get_db_block]
  lassign [box_centre [[$block findInst clock_leaf_root_$column] getBBox]] x y
  set net [group_net $column $side]
  if { $side eq "registers" } {
    return [insert_delay [$net getName] {} $x [expr {$y + 1.08}] $name $cell]
  }
  unset_dont_touch [get_nets [$net getName]]
  set buffer [insert_delay [$net getName] [partition_pins $column] $x [expr {$y - 2.16}] $name $cell]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  return $buffer
}

set ::balance_registers $column_registers
set ::balance_latency   $pair_latency
set delay_cells [lsort -unique [concat $::env(TOP_CLOCK_DELAY_BUFFER) \
  $::env(TOP_CLOCK_TREE_BUFFERS) $::env(TOP_CLOCK_BUFFER)]]
set window $::env(TOP_CLOCK_BALANCE_TOLERANCE)
set groups {}
foreach column [lsort -integer [dict keys $column_registers]] {
  lappend groups [list $column registers]
  if { $column < 4 } {
    lappend groups [list $column partitions]
  }
}

# A buffer in one group moves the others by a few ps through the shared
# trunk and tap buffers, so the groups are visited again, up to three
# passes, with the common arrival taken anew at each.
estimate_parasitics -placement
set count 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set arrivals [lmap group $groups { group_arrival {*}$group }]
  set target [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$target - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "Clock balance, pass %d: groups %s ps, spread %.1f ps" $pass \
    [join [lmap a $arrivals { format %.1f $a }] " "] $spread]
  if { $spread < $window } {
    break
  }
  foreach group $groups {
    lassign $group column side
    for { set step 0 } { $step < 8 } { incr step } {
      set before [expr {[group_arrival $column $side] - $target}]
      if { $before > -$window / 2.0 } {
        break
      }
      # One buffer is placed and tried at each size; placement parasitics
      # do not change with the size.
      set name [expr {$side eq "registers" ? "clock_leaf_delay" : "clock_stub_delay"}]_${column}_${count}_
      incr count
      set buffer [place_delay $column $side $name [lindex $delay_cells 0]]
      estimate_parasitics -placement
      set best_cell ""
      set best      [expr {abs($before)}]
      foreach cell $delay_cells {
        replace_cell [get_cells [$buffer getName]] $cell
        set after [expr {[group_arrival $column $side] - $target}]
        if { abs($after) < $best } {
          set best      [expr {abs($after)}]
          set best_cell $cell
        }
      }
      if { $best_cell eq "" } {
        puts [format "Column %d %s: %+.1f ps, no delay buffer brings them closer" $column $side $before]
        remove_delay $buffer
        estimate_parasitics -placement
        break
      }
      # replace_cell leaves the estimates stale for the next insertion
      # (EST-0104)
      replace_cell [get_cells [$buffer getName]] $best_cell
      estimate_parasitics -placement
      puts [format "Column %d %s: %+.1f ps, %s %s, now %+.1f ps" $column $side $before \
        [$buffer getName] $best_cell [expr {[group_arrival $column $side] - $target}]]
    }
  }
}
set arrivals [lmap group $groups { group_arrival {*}$group }]
puts [format "Clock balance: groups %s ps, spread %.1f ps" \
  [join [lmap a $arrivals { format %.1f $a }] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
detailed_placement

# ============================================================================
# Timing repair against the built tree
# ============================================================================

source $::env(FLOW_TOP)/scan_reorder.tcl

# With the tree built, the constraints count port budgets from the mean
# clock arrival at the registers, so they are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
