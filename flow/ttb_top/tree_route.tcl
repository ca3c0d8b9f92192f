# ============================================================================
# tree_route.tcl
# Register-tree nets routed first, their tracks held, then every net
# ============================================================================

# The global router routes every net at once, and in run C9 17 of the core
# clock's tree nets between buffers were routed in part on M4 and M5, with
# detours of up to 40 um, because M6 (their only horizontal layer) was
# already crowded with signals where they ran; their leaves were the late
# ones that set the whole-chip skew (118.7 ps against 100 ps, run C8).
# The last global route of the top therefore runs in two passes:
#   1. The tree nets alone (clock nets that reach no register, partition
#      or SRAM pin) take the shortest M6 and M7 routes. Their guides are
#      kept, and each of their M6 and M7 guides longer than one GCell gets
#      a routing obstruction as wide as the tracks the net needs (two for
#      a net with the tree's non-default rule), beside any other tree
#      net's in that row or column.
#   2. Every net, with the obstructions lowering M6 and M7 capacity where
#      the tree runs. The obstructions are then removed and the tree nets'
#      guides in the database set back to those of pass 1, which the held
#      tracks leave room for.
# The detailed router never sees the obstructions. Routes read back from a
# guide file give the parasitic estimates far too little wire (tree leaf
# inputs at 248 ps against 411 ps from the router's own routes, probe on
# run C12's tree database), so timing is estimated and repaired on pass
# 2's routes, before the guides are set back, and nothing is estimated
# after that; the ECO times the routed tree.

# Tree nets: clock nets whose every input pin is a buffer's, an inverter's
# (the tree builder's CKINVDC dummy loads among them) or a clock gate's
proc ::tree_route_is_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
    return 1
  }
  set name [$master getName]
  return [expr { ![string match BUF* $name] && ![string match INV* $name]
                 && ![string match CKINV* $name] && ![string match ICG* $name] }]
}

proc ::tree_route_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [::tree_route_is_sink $iterm] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      lappend nets $net
    }
  }
  return $nets
}

# Guide file as a dict of net name to lines "x1 y1 x2 y2 layer"
proc ::tree_route_read { file } {
  set guides [dict create]
  set fh [open $file]
  set name ""
  set lines {}
  while { [gets $fh line] >= 0 } {
    if { $line eq "(" } {
      set lines {}
    } elseif { $line eq ")" } {
      dict set guides $name $lines
    } elseif { [llength $line] == 1 } {
      set name $line
    } else {
      lappend lines $line
    }
  }
  close $fh
  return $guides
}

proc ::tree_route_write { file guides } {
  set fh [open $file w]
  dict for {name lines} $guides {
    puts $fh $name
    puts $fh "("
    foreach line $lines {
      puts $fh $line
    }
    puts $fh ")"
  }
  close $fh
}

# Pass 1 and the held tracks
proc ::tree_route_first { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set nets [::tree_route_nets]
  set_nets_to_route [lmap net $nets { $net getName }]
  global_route
  set file $::env(RESULTS_DIR)/tree_route.guide
  write_guides $file
  # After an earlier global route in the same session the file also holds
  # every other net's old routes (run C13's first try held all 29,415
  # nets' and reserved 7,276 segments), so only the tree nets' are kept.
  set all [::tree_route_read $file]
  set ::tree_route_guides [dict create]
  foreach net $nets {
    set name [$net getName]
    if { ![dict exists $all $name] } {
      error "tree_route: tree net $name has no route from the first pass"
    }
    dict set ::tree_route_guides $name [dict get $all $name]
  }

  # The GCell is the smallest guide
  set gcell 0
  dict for {name lines} $::tree_route_guides {
    foreach line $lines {
      lassign $line x1 y1 x2 y2 layer
      set size [expr { min($x2 - $x1, $y2 - $y1) }]
      if { $gcell == 0 || $size < $gcell } {
        set gcell $size
      }
    }
  }

  set ::tree_route_obstructions {}
  set offsets [dict create]
  dict for {name lines} $::tree_route_guides {
    set net [$block findNet $name]
    set tracks [expr { [$net getNonDefaultRule] ne "NULL" ? 2 : 1 }]
    foreach line $lines {
      lassign $line x1 y1 x2 y2 layer_name
      if { $layer_name ni $::tree_route_layers } {
        continue
      }
      if { $x2 - $x1 == $gcell && $y2 - $y1 == $gcell } {
        continue
      }
      set layer [$tech findLayer $layer_name]
      set width [expr { $tracks * [$layer getPitch] }]
      set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
      set key [list $layer_name [expr { $horizontal ? $y1 : $x1 }]]
      set offset [expr { [dict exists $offsets $key] ? [dict get $offsets $key] : 40 }]
      if { $offset + $width > $gcell - 40 } {
        set offset 40
      }
      dict set offsets $key [expr { $offset + $width + 8 }]
      if { $horizontal } {
        set box [list $x1 [expr { $y1 + $offset }] $x2 [expr { $y1 + $offset + $width }]]
      } else {
        set box [list [expr { $x1 + $offset }] $y1 [expr { $x1 + $offset + $width }] $y2]
      }
      lappend ::tree_route_obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  # Reading a guide file ends the restriction to the tree nets. The timing
  # that the router consults during pass 2 then finds only the tree nets
  # routed (EST-0026 on every other net), which is expected here.
  ::tree_route_write $file $::tree_route_guides
  grt::read_guides $file
  suppress_message EST 26
  puts [format "tree_route: %d tree nets routed alone, %d held track segments" \
    [llength $nets] [llength $::tree_route_obstructions]]
}

# After pass 2: the tracks are freed and the tree nets' guides set back
proc ::tree_route_restore { } {
  unsuppress_message EST 26
  foreach obstruction $::tree_route_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::tree_route_obstructions {}
  set all $::env(RESULTS_DIR)/tree_route_all.guide
  write_guides $all
  set guides [::tree_route_read $all]
  set merged $::env(RESULTS_DIR)/tree_route_merged.guide
  set restored 0
  dict for {name lines} $::tree_route_guides {
    if { [dict exists $guides $name] } {
      dict set guides $name $lines
      incr restored
    }
  }
  if { $restored != [dict size $::tree_route_guides] } {
    error "tree_route: $restored of [dict size $::tree_route_guides] tree nets have a second-pass route"
  }
  ::tree_route_write $merged $guides
  grt::read_guides $merged
  puts "tree_route: guides of $restored tree nets set back to their first pass"
}
