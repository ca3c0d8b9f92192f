# ============================================================================
# final_fixes.tcl
# Instance names and supplies before the final netlist
# ============================================================================

set block [ord::get_db_block]

# An instance that shares its name with a net stops every netlist reader
# downstream. Such an instance takes a _buffer suffix.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] ne "NULL" } {
    $inst rename ${name}_buffer
    puts "final_fixes: instance $name renamed ${name}_buffer"
  }
}

# global_connect passes over instances marked dont_touch, so their supply
# pins are connected here.
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set connected 0
foreach inst [$block getInsts] {
  dict for {pin net} $supplies {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] eq "NULL" } {
      set untouchable [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $untouchable
      incr connected
    }
  }
}
puts "final_fixes: $connected supply pins connected"
