# ============================================================================
# scan_replace.tcl
# Plain flops swapped for their scan twins
# ============================================================================

# Sourced by each level's own hook, which names its constraints in
# scan_sdc. Each DFFHQNx<n> becomes SDFHx<n> of the same Vt and name, with
# its scan enable on scan_en. Scan inputs stay open until the chains are
# stitched by location after global placement.
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
        lappend plain $inst
    }
}

# The constraints' exceptions name flop pins, which go with the old
# instances and would leave the exceptions without their ends. They are
# dropped here and read again from the SDC once the twins stand.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -from [all_registers]

foreach inst $plain {
    regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix
    set twin [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin SDFHx${drive}_$suffix for [$inst getName]"
    }

    set name  [$inst getName]
    set pins  {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
}

source $scan_sdc

puts "scan_replace: [llength $plain] flops swapped for scan flops"
