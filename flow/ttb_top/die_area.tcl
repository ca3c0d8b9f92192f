# ============================================================================
# die_area.tcl
# Top outline derived from the partition outline
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pair   [[ord::get_db] findMaster ttb_pair]
set lookup [[ord::get_db] findMaster fakeram_256x128]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}

set pair_width    [expr {double([$pair getWidth]) / $dbu}]
set pair_height   [expr {double([$pair getHeight]) / $dbu}]
set lookup_height [expr {double([$lookup getHeight]) / $dbu}]
set site_width    [expr {double([$site getWidth]) / $dbu}]
set row_height    [expr {double([$site getHeight]) / $dbu}]

set channel $::env(TOP_CHANNEL)
set margin  $::env(TOP_EDGE_MARGIN)
set band    $::env(TOP_PORT_BAND)

# ============================================================================
# Height: two partition rows and the spine
# ============================================================================

# The lookup SRAM stands upright in the spine, so its height sets the spine
set spine       [expr {$lookup_height + 2 * $::env(TOP_SPINE_MARGIN)}]
set core_height [expr {ceil((2 * $pair_height + $spine + 2 * $band) / $row_height) * $row_height}]
set spine       [expr {$core_height - 2 * $pair_height - 2 * $band}]
set die_height  [expr {$core_height + 2 * $margin}]

# ============================================================================
# Width: four columns, three channels and the east strip
# ============================================================================

# The east strip takes whatever brings the die to the target aspect ratio
set columns_width [expr {4 * $pair_width + 3 * $channel}]
set east [expr {$::env(TOP_ASPECT) * $die_height - 2 * $margin - $columns_width}]
set east [expr {max($east, $::env(TOP_EAST_MIN))}]
set core_width [expr {ceil(($columns_width + $east) / $site_width) * $site_width}]
set east       [expr {$core_width - $columns_width}]
set die_width  [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Partition   %8.3f x %8.3f um" $pair_width $pair_height]
puts [format "Spine       %8.3f um" $spine]
puts [format "Channel     %8.3f um" $channel]
puts [format "East strip  %8.3f um" $east]
puts [format "Die         %8.3f x %8.3f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]
