# ============================================================================
# io_place.tcl
# Top pins: lanes over their partitions, outputs east, control west
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Names of a scalar port, or of a bus's bits in index order
proc port_bits { base } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regsub {\[\d+\]$} [$bterm getName] ""] eq $base } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly over an edge span, in the order given
proc place_pin_column { names layer x y0 y1 } {
  set count [llength $names]
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($y1 - $y0) * ($index + 0.5) / $count}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# ============================================================================
# Lanes: each pin straight above or below its partition pin
# ============================================================================

# A lane port drives exactly one partition pin, so the pin takes that pin's
# x on the same layer, on the north edge for partitions 0 to 3 and the
# south edge for 4 to 7
set lane_pins 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane_(em|had)\d+_} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "ttb_pair" } {
      continue
    }
    set box   [$iterm getBBox]
    set x     [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y     [expr {[$box yMin] > [$core yMin] + [$core dy] / 2 ? $die_y1 : 0}]
    set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] \
      -force_to_die_boundary
    incr lane_pins
  }
}
puts "Placed $lane_pins lane pins over their partition pins"

# ============================================================================
# Outputs: east edge, port 0 at the north end
# ============================================================================

set core_height [expr {$core_y1 - $core_y0}]
for { set k 0 } { $k < 8 } { incr k } {
  set names [concat out${k}_start out${k}_valid [port_bits out${k}_data]]
  set y1 [expr {$core_y1 - $k * $core_height / 8}]
  place_pin_column $names M4 $die_x1 [expr {$y1 - $core_height / 8}] $y1
}

# ============================================================================
# Core clock: southwest corner
# ============================================================================

place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$core_y0 + 0.5}]] \
  -force_to_die_boundary

# ============================================================================
# Control: west edge, along the spine
# ============================================================================

# Marker, resets and ring face the deskew control and bridge at the west end
# of the spine, scan ports follow
set names {}
foreach port {crossing_marker core_rst_n ring_clk ring_rst_n ring_in_valid ring_in
  ring_out_valid ring_out scan_en scan_in scan_out} {
  lappend names {*}[port_bits $port]
}

set pair_height [expr {double([[[ord::get_db] findMaster ttb_pair] getHeight]) / $dbu}]
set band $::env(TOP_PORT_BAND)
place_pin_column $names M4 0 [expr {$core_y0 + $band + $pair_height}] \
  [expr {$core_y1 - $band - $pair_height}]
