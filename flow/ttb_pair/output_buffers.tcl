# ============================================================================
# output_buffers.tcl
# Output port buffers beside their pins
# ============================================================================

# Sourced after the global placement, ahead of the scan stitch. ORFS buffers
# every port before the global placement, which then puts an output's
# buffer anywhere between its logic and its pin, so that the buffer drives
# a wire inside the partition and the top's wire as one net. The
# partition's timing view gives each output the slew of its table at the
# pin, and flat timing the slew at the end of that whole wire, and the two
# parted by up to 14 ps of slew at the top's first gate (runs C23 to C26,
# 'make view-agreement'; runs/c24_signoff.rst, section 5). Each output's
# buffer is put on the row nearest its pin, under it, so that the wire
# inside the partition is a stub; the detailed placement then legalises it
# there. An output driven by anything but a buffer is listed and left.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        error "output [$bterm getName] has [llength $drivers] drivers"
    }
    set inst   [lindex $drivers 0]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
        puts "output_buffers: [$bterm getName] is driven by [$inst getName], a [$master getName], left in place"
        continue
    }
    set box [$bterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set x   [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    if {[$box yMin] <= [$core yMin]} {
        set y [$core yMin]
    } elseif {[$box yMax] >= [$core yMax]} {
        set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
        error "output [$bterm getName] is on neither the north nor the south edge"
    }
    $inst setLocation $x $y
    incr moved
}
puts "output_buffers: $moved output buffers moved beside their pins"
