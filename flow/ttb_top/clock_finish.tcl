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
# core_clk pin, the mean of the view's shortest and longest paths. Each
# column's register tree is delayed to match, by buffers at its root, or,
# where it is already later, the column's partition pins are delayed by one
# buffer that drives both stubs, so they stay matched.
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

# One delay buffer on a clock net, driving the given loads or all of them;
# returns the buffer
proc insert_delay { net loads x y name } {
  set options [list -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) -net $net \
    -location [list $x $y] -buffer_name $name -net_name ${name}_out]
  if { [llength $loads] } {
    lappend options -load_pins [get_pins $loads]
  }
  insert_buffer {*}$options
  foreach inst [[ord::get_db_block] getInsts] {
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

proc column_mismatch { pins registers pair_latency } {
  set pin_arrival      [mean [lmap pin $pins { clock_arrival $pin }]]
  set register_arrival [mean [lmap pin $registers { clock_arrival $pin }]]
  return [list [expr {$register_arrival - $pin_arrival - $pair_latency}] $pin_arrival $register_arrival]
}

# Column 4 is the east strip, whose tree hangs on column 3's tap
estimate_parasitics -placement
set tolerance $::env(TOP_CLOCK_BALANCE_TOLERANCE)
foreach column [lsort -integer [dict keys $column_registers]] {
  set partition [expr {min($column, 3)}]
  set pins      [list u_pair$partition/core_clk u_pair[expr {$partition + 4}]/core_clk]
  set registers [dict get $column_registers $column]
  set root_net  clock_leaf_$column
  lassign [box_centre [[$block findInst clock_leaf_root_$column] getBBox]] x y

  # A buffer that leaves the columns further apart than before is taken out
  # again, and the balance ends there.
  for { set step 0 } { $step < 12 } { incr step } {
    lassign [column_mismatch $pins $registers $pair_latency] mismatch pin_arrival register_arrival
    puts [format "Column %d: partition pins %.1f ps, registers %.1f ps, mismatch %+.1f ps" \
      $column $pin_arrival $register_arrival $mismatch]
    if { abs($mismatch) < $tolerance } {
      break
    }
    if { $mismatch < 0 } {
      set buffer [insert_delay $root_net {} $x [expr {$y + 1.08 * ($step + 1)}] \
        clock_leaf_delay_${column}_$step]
      set root_net [[[$buffer findITerm Y] getNet] getName]
    } elseif { $column < 4 } {
      set stub_net [[[$block findInst u_pair$partition] findITerm core_clk] getNet]
      unset_dont_touch [get_nets [$stub_net getName]]
      set buffer [insert_delay [$stub_net getName] $pins $x [expr {$y - 2.16 - 1.08 * $step}] \
        clock_stub_delay_${column}_$step]
      set_dont_touch [get_nets [$stub_net getName]]
      set stub_net [[$buffer findITerm Y] getNet]
      set_dont_touch [get_nets [$stub_net getName]]
    } else {
      utl::warn FLW 813 [format "East strip registers %.1f ps later than column 3's partitions" $mismatch]
      break
    }
    estimate_parasitics -placement
    set after [lindex [column_mismatch $pins $registers $pair_latency] 0]
    if { abs($after) >= abs($mismatch) } {
      puts [format "Column %d: %s overshoots to %+.1f ps, taken out" $column [$buffer getName] $after]
      remove_delay $buffer
      estimate_parasitics -placement
      break
    }
  }
}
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
