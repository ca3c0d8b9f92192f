# ============================================================================
# ttb_top_common.sdc
# Top clocks, port budgets and crossings
# ============================================================================

# ============================================================================
# Mode
# ============================================================================

# ttb_top_func.sdc and ttb_top_shift.sdc name the mode. Read alone, this file
# serves the flow: functional periods with scan_en left free, so that shift
# paths get hold repair as well. The views mode is the flow's without input
# drivers, for the top's timing views.
if {![info exists ttb_mode]} {
    set ttb_mode flow
}

#                                  core   lane   ring  scan_en
switch $ttb_mode {
    func    { lassign {  1000   2500  10000     0 } core_period lane_period ring_period scan_enable }
    shift   { lassign { 10000  10000  10000     1 } core_period lane_period ring_period scan_enable }
    flow    { lassign {  1000   2500  10000    {} } core_period lane_period ring_period scan_enable }
    views   { lassign {  1000   2500  10000    {} } core_period lane_period ring_period scan_enable }
    default { error "unknown mode $ttb_mode" }
}

set pairs {0 1 2 3 4 5 6 7}
set lanes {em had}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
foreach pair $pairs {
    foreach lane $lanes {
        create_clock -name lane_${lane}${pair}_clk -period $lane_period [get_ports lane_${lane}${pair}_clk]
    }
}

foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
    set_clock_uncertainty -hold 8 $clock
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays get 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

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
# the views, and the chip's own drivers then twice, so the views go without.
if {$ttb_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The partitions' views carry no transition limit on their pins, so the
# library's 320 ps is set on the whole design. Without it, a route of 300 um
# from a scan input to a partition pin stayed unbuffered, with 1,246 ps of
# slew at the pin (run R6).
set_max_transition 320 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Delays in ps after the mean clock arrival at the registers, as the
# specification gives them.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Lanes, straight to the partitions' pins
foreach pair $pairs {
    foreach lane $lanes {
        set outside [at_mean_arrival lane_${lane}${pair}_clk]
        set inputs  [get_ports "lane_${lane}${pair}_data* lane_${lane}${pair}_valid"]
        set_input_delay {*}$outside -max 1000 $inputs
        set_input_delay {*}$outside -min    0 $inputs
    }
}

# Output ports and crossing marker
set outputs [get_ports {out*_data* out*_valid out*_start}]
set_output_delay {*}$core_outside -max 500 $outputs
set_output_delay {*}$core_outside -min   0 $outputs
set_input_delay  {*}$core_outside -max 450 [get_ports crossing_marker]
set_input_delay  {*}$core_outside -min   0 [get_ports crossing_marker]

# Configuration ring
set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in* ring_in_valid}]
set_input_delay  {*}$ring_outside -min    0 [get_ports {ring_in* ring_in_valid}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out* ring_out_valid}]
set_output_delay {*}$ring_outside -min    0 [get_ports {ring_out* ring_out_valid}]

# Scan chains, 40% of the chain's period on each side: 0 to 15 lanes, 16 to
# 33 core, 34 ring
set chain_clocks {}
foreach pair $pairs {
    dict set chain_clocks [expr {2 * $pair}]     lane_em${pair}_clk
    dict set chain_clocks [expr {2 * $pair + 1}] lane_had${pair}_clk
}
for {set chain 16} {$chain <= 33} {incr chain} {
    dict set chain_clocks $chain core_clk
}
dict set chain_clocks 34 ring_clk

dict for {chain clock} $chain_clocks {
    set outside [at_mean_arrival $clock]
    set budget  [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0       [get_ports "scan_out\[$chain\]"]
}

# In the flow, scan_en is timed from the core and ring clocks' edges with no
# delay, which only keeps it constrained until sign-off holds it constant.
# It reaches every scan flop of the die, and it changes only between shift
# and capture at 100 MHz, so its setup is bounded by half a shift cycle
# instead of a core cycle.
if {$scan_enable eq ""} {
    set_input_delay {*}$core_outside 0 [get_ports scan_en]
    set_input_delay {*}$ring_outside 0 [get_ports scan_en] -add_delay
    set_max_delay 5000 -from [get_ports scan_en]
}

# ============================================================================
# Crossings
# ============================================================================

# Each crossing below is bounded from launch to its capturing register or
# partition pin, clock latency aside, and has no hold check.

# D pins of a synchronizer's first stage, found by the instance's name
proc first_stage {instance} {
    set pins [get_pins -quiet "$instance.first_stage*/D"]
    if {![llength $pins]} {
        error "no first_stage register under $instance"
    }
    return $pins
}

set core_clock [get_clocks core_clk]
set ring_clock [get_clocks ring_clk]

# Core and ring resets, asynchronous at the pins, into their synchronizers
foreach {port synchronizer} {core_rst_n u_core_reset ring_rst_n u_ring_reset} {
    set_max_delay 700 -ignore_clock_latency -from [get_ports $port] -to [first_stage $synchronizer]
    set_false_path -hold                    -from [get_ports $port] -to [first_stage $synchronizer]
}

# Lane resets pass straight to the partitions, which take 500 ps of the
# 700 ps from their pins to the lane's reset synchronizer.
foreach pair $pairs {
    foreach lane $lanes {
        set_max_delay 200 -ignore_clock_latency -to [get_pins u_pair${pair}/lane_${lane}_rst_n]
        set_false_path -hold                    -to [get_pins u_pair${pair}/lane_${lane}_rst_n]
    }
}

# Bridge request, a level from the ring side
set_max_delay 700 -ignore_clock_latency -from $ring_clock -to [first_stage u_bridge.u_core_sync]
set_false_path -hold                    -from $ring_clock -to [first_stage u_bridge.u_core_sync]

# Bridge acknowledge and the core's reset state, levels from the core side
set_max_delay 700 -ignore_clock_latency -from $core_clock -to [first_stage u_bridge.u_ring_sync]
set_false_path -hold                    -from $core_clock -to [first_stage u_bridge.u_ring_sync]

# Address, data and write flag, held by the ring side while its request is up
# and taken by the core two synchronizer stages after the request
set access_held [get_pins {u_bridge.cfg_write*/D u_bridge.address*/D u_bridge.cfg_wdata*/D}]
set_max_delay 700 -ignore_clock_latency -from $ring_clock -to $access_held
set_false_path -hold                    -from $ring_clock -to $access_held

# Read data, held by the core while its acknowledge is up and taken by the
# ring side two synchronizer stages after the acknowledge
set response_held [get_cells u_bridge.access_rdata*]
set_max_delay 700 -ignore_clock_latency -from $response_held -to $ring_clock
set_false_path -hold                    -from $response_held -to $ring_clock
