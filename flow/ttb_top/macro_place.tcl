# ============================================================================
# macro_place.tcl
# Partition rows and spine SRAMs under the partition pins
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc micron { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partitions are u_pair<p>, SRAMs sit in g_pair[<p>]
proc partition_index { name } {
  if { ![regexp {(\d+)} $name -> index] } {
    utl::error FLW 801 "No partition index in instance name $name"
  }
  return $index
}

# x extent of a partition's pins whose names start with prefix
proc pin_span { inst prefix } {
  set low  1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if { [string match "${prefix}*" [[$iterm getMTerm] getName]] } {
      set box  [$iterm getBBox]
      set low  [expr {min($low, [micron [$box xMin]])}]
      set high [expr {max($high, [micron [$box xMax]])}]
    }
  }
  return [list $low $high]
}

set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
set band    $::env(TOP_PORT_BAND)

# ============================================================================
# Partitions: north row R0, south row R180
# ============================================================================

set pair_master  [[ord::get_db] findMaster ttb_pair]
set pair_width   [micron [$pair_master getWidth]]
set pair_height  [micron [$pair_master getHeight]]
set column_pitch [expr {$pair_width + $::env(TOP_CHANNEL)}]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "ttb_pair" } {
    continue
  }
  set p [partition_index [$inst getName]]
  set pair($p) $inst
  set x [expr {$core_x0 + ($p % 4) * $column_pitch}]
  if { $p < 4 } {
    place_macro -macro_name [$inst getName] -orientation R0 \
      -location [list $x [expr {$core_y1 - $band - $pair_height}]]
  } else {
    place_macro -macro_name [$inst getName] -orientation R180 \
      -location [list $x [expr {$core_y0 + $band}]]
  }
}

# ============================================================================
# SRAMs: each centred under its partition's pin group
# ============================================================================

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { set lookup([partition_index [$inst getName]]) $inst }
    fakeregfile_128x64 { set bank([partition_index [$inst getName]]) $inst }
  }
}

# The lookup stands centred in the spine. A bank aligns with its lookup's
# partition end, so its write pins are near its partition and the two banks
# of a column can share its centre, one above the other.
set spine_y0      [expr {$core_y0 + $band + $pair_height}]
set spine_height  [expr {$core_y1 - $core_y0 - 2 * ($band + $pair_height)}]
set lookup_height [micron [[$lookup(0) getMaster] getHeight]]
set bank_height   [micron [[$bank(0) getMaster] getHeight]]
set lookup_y      [expr {$spine_y0 + ($spine_height - $lookup_height) / 2}]

# The M4 pins of both SRAMs are on their west edge in R0. The lookup and
# the bank of one partition turn their pins to each other, across the gap
# that holds their registers: MY or R180 face east, R0 or MX face west.
# South SRAMs are also flipped north to south, like their partition.
foreach p [lsort -integer [array names pair]] {
  lassign [pin_span $pair($p) lut_]  lookup_low lookup_high
  lassign [pin_span $pair($p) bank_] bank_low bank_high
  set lookup_centre [expr {($lookup_low + $lookup_high) / 2}]
  set bank_centre   [expr {($bank_low + $bank_high) / 2}]
  set lookup_width  [micron [[$lookup($p) getMaster] getWidth]]
  set bank_width    [micron [[$bank($p) getMaster] getWidth]]
  set lookup_west   [expr {$lookup_centre < $bank_centre}]

  if { $p < 4 } {
    set lookup_orient [expr {$lookup_west ? "MY" : "R0"}]
    set bank_orient   [expr {$lookup_west ? "R0" : "MY"}]
    set bank_y        [expr {$lookup_y + $lookup_height - $bank_height}]
  } else {
    set lookup_orient [expr {$lookup_west ? "R180" : "MX"}]
    set bank_orient   [expr {$lookup_west ? "MX" : "R180"}]
    set bank_y        $lookup_y
  }

  set lookup_x [expr {$lookup_centre - $lookup_width / 2}]
  set bank_x   [expr {$bank_centre - $bank_width / 2}]
  place_macro -macro_name [$lookup($p) getName] -orientation $lookup_orient \
    -location [list $lookup_x $lookup_y]
  place_macro -macro_name [$bank($p) getName] -orientation $bank_orient \
    -location [list $bank_x $bank_y]

  # Every lookup and bank pin must lie within the x span of its own SRAM
  foreach sram [list $lookup($p) $bank($p)] low [list $lookup_low $bank_low] \
    high [list $lookup_high $bank_high] {
    set box [$sram getBBox]
    if { $low < [micron [$box xMin]] || $high > [micron [$box xMax]] } {
      utl::error FLW 802 [format "Pins of partition %d span %.2f to %.2f um, wider than %s" \
        $p $low $high [$sram getName]]
    }
  }
  puts [format "Partition %d: lookup %s at %.2f um, bank %s at %.2f um" \
    $p $lookup_orient $lookup_x $bank_orient $bank_x]
}
