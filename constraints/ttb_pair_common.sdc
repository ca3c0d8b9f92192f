# ============================================================================
# ttb_pair_common.sdc
# Partition clocks, port budgets and crossings
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# ttb_pair_func.sdc and ttb_pair_shift.sdc name the mode. Read alone, this
# file serves the flow: functional periods with scan_en left free, so that
# shift paths get hold repair as well. The views mode is the flow's without
# input drivers, for the partition's timing views.
if {![info exists ttb_mode]} {
    set ttb_mode flow
}

#                                  core   lane   scan_en
switch $ttb_mode {
    func    { lassign {  1000   2500     0 } core_period lane_period scan_enable }
    shift   { lassign { 10000  10000     1 } core_period lane_period scan_enable }
    flow    { lassign {  1000   2500    {} } core_period lane_period scan_enable }
    views   { lassign {  1000   2500    {} } core_period lane_period scan_enable }
    default { error "unknown mode $ttb_mode" }
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk     -period $core_period [get_ports core_clk]
create_clock -name lane_em_clk  -period $lane_period [get_ports lane_em_clk]
create_clock -name lane_had_clk -period $lane_period [get_ports lane_had_clk]

foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
    set_clock_uncertainty -hold 8 $clock
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is 0 in func and 1 in shift, where it selects every scan flop's
# scan input and opens every clock gate.
if {$scan_enable ne ""} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# ============================================================================
# Drive and load
# ============================================================================

# write_timing_model would count the driving cell's delay into every arc of
# the views, and the top's own drivers then twice, so the views go without.
if {$ttb_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Delays in ps, derived from the top's budgets in the specification (section
# 4.10). Lane data counts from the lane clock's edge at the partition's pin;
# every other port from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set em_outside   [at_mean_arrival lane_em_clk]
set had_outside  [at_mean_arrival lane_had_clk]

# Lanes, against the pin. The top has no register between its lane pins and
# the partition's, so lane data can change as soon as the lane clock's edge
# reaches the partition's clock pin, a whole insertion delay ahead of the
# partition's registers. Timed from the pin, the partition's own hold repair
# covers that delay inside it.
set em_inputs  [get_ports {lane_em_data* lane_em_valid}]
set had_inputs [get_ports {lane_had_data* lane_had_valid}]
set_input_delay -clock lane_em_clk  -max 1050 $em_inputs
set_input_delay -clock lane_em_clk  -min    0 $em_inputs
set_input_delay -clock lane_had_clk -max 1050 $had_inputs
set_input_delay -clock lane_had_clk -min    0 $had_inputs

# Core boundary, registered on both sides
set core_inputs  [get_ports {core_rst release release_crossing* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {pair_ready pair_crossing* pair_status_valid pair_status[*] cfg_rvalid cfg_rdata*}]
set_input_delay  {*}$core_outside -max 400 $core_inputs
set_input_delay  {*}$core_outside -min   0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min   0 $core_outputs

# Lookup and bank
set lookup_data  [get_ports lut_data*]
set sram_outputs [get_ports {lut_read lut_addr* bank_write bank_addr* bank_data*}]
set_input_delay  {*}$core_outside -max 250 $lookup_data
set_input_delay  {*}$core_outside -min   0 $lookup_data
set_output_delay {*}$core_outside -max 650 $sram_outputs
set_output_delay {*}$core_outside -min   0 $sram_outputs

# Scan chains, 40% of the chain's period on each side
foreach {outside period chains} [list \
        $core_outside $core_period {0 1} \
        $em_outside   $lane_period {2} \
        $had_outside  $lane_period {3}] {
    foreach chain $chains {
        set_input_delay  {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0                      [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0                      [get_ports "scan_out\[$chain\]"]
    }
}

# In the flow, scan_en is timed from every clock's edge with no delay, which
# only serves to keep it constrained until sign-off holds it constant.
if {$scan_enable eq ""} {
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
    set_input_delay {*}$em_outside   0 [get_ports scan_en] -add_delay
    set_input_delay {*}$had_outside  0 [get_ports scan_en] -add_delay
}

# ============================================================================
# Crossings
# ============================================================================

# Each crossing below is bounded from launch to its capturing register, clock
# latency aside, and has no hold check. The bounds are the specification's
# 700 ps unless stated.

# D pins of a synchronizer's first stage, found by the instance's name
proc first_stage {instance} {
    set pins [get_pins -quiet "$instance.first_stage*/D"]
    if {![llength $pins]} {
        error "no first_stage register under $instance"
    }
    return $pins
}

foreach lane {em had} {
    set lane_clock  [get_clocks lane_${lane}_clk]
    set core_clock  [get_clocks core_clk]
    set reset_pin   [get_ports lane_${lane}_rst_n]
    set reset_stage [first_stage ${lane}_reset_sync]
    set write_stage [first_stage ${lane}_buffer.write_pointer_sync]
    set head_stage  [first_stage ${lane}_buffer.head_pointer_sync]
    set lane_levels [first_stage ${lane}_buffer.lane_handshake_sync]
    set core_levels [first_stage ${lane}_buffer.core_handshake_sync]
    set lock_stage  [first_stage deskew.lock_sync]
    set entries     [get_cells ${lane}_buffer.g_entry*stored*]
    set head        [get_pins "${lane}_buffer.head_word*/D ${lane}_buffer.head_header*/D ${lane}_buffer.head_crc_error*/D"]

    # Lane reset, asynchronous at the pin, into its reset synchronizer. The
    # top uses 200 ps of the 700 ps to bring it from the chip's pin.
    set_max_delay 500 -ignore_clock_latency -from $reset_pin -to $reset_stage
    set_false_path -hold                    -from $reset_pin -to $reset_stage

    # Write pointer, Gray coded, into the core. Its bits skew by less than a
    # core cycle, so every sampled code is the old or the new pointer.
    set_max_delay 700 -ignore_clock_latency -from $lane_clock -to $write_stage
    set_false_path -hold                    -from $lane_clock -to $write_stage

    # Head pointer, Gray coded, back into the lane for the full test,
    # bounded as the write pointer is
    set_max_delay 700 -ignore_clock_latency -from $core_clock -to $head_stage
    set_false_path -hold                    -from $core_clock -to $head_stage

    # Request and acknowledge of the buffer's reset exchange, levels from the
    # lane side, which also sends its overflow toggle through this synchronizer
    set_max_delay 700 -ignore_clock_latency -from $lane_clock -to $lane_levels
    set_false_path -hold                    -from $lane_clock -to $lane_levels

    # Request and acknowledge of the buffer's reset exchange, levels from the
    # core side
    set_max_delay 700 -ignore_clock_latency -from $core_clock -to $core_levels
    set_false_path -hold                    -from $core_clock -to $core_levels

    # Buffer entries, held from their write until the write pointer has
    # passed two core registers, read into the core's head register. A bound
    # under one core cycle keeps the data ahead of its pointer.
    set_max_delay 700 -ignore_clock_latency -from $entries -to $head
    set_false_path -hold                    -from $entries -to $head

    # Lock state of the receiver, a level, into the deskew logic
    set_max_delay 700 -ignore_clock_latency -from $lane_clock -to $lock_stage
    set_false_path -hold                    -from $lane_clock -to $lock_stage
}
