# ============================================================================
# ttb_pair.toml
# Sign-off configuration of the lane-pair partition
# ============================================================================

include = "signoff/ttb_pair.limits.toml"
design  = "designs/ttb_pair.json"

[files]
synth = "build/flow/ttb_pair/results/asap7/ttb_pair/base/1_2_yosys.v"
odb   = "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb"
gds   = "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ttb_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttb_pair_shift.sdc"]

# ============================================================================
# Port budgets, derived from the top's in the specification
# ============================================================================

[[timing.port]]
name   = ["*"]
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name     = ["lane_em_data", "lane_em_valid", "lane_had_data", "lane_had_valid"]
modes    = ["func", "shift"]
input_ns = [0.0, 1.05]
against  = "pin"

[[timing.port]]
name     = ["core_rst", "release", "release_crossing", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name      = ["pair_ready", "pair_crossing", "pair_status_valid", "pair_status", "cfg_rvalid", "cfg_rdata"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name     = ["lut_data"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = ["lut_read", "lut_addr", "bank_write", "bank_addr", "bank_data"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.65]

# ============================================================================
# Macros of the top, for the bench that tests the partition where it stands
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out"]
modes      = ["func", "shift"]
output_pct = [0, 40]

# ============================================================================
# Partition bench
# ============================================================================

# The top's bench sees the partition only through the top's ports. This one
# drives the partition alone, as the top does, and checks its status word
# and bank write port in every cycle against the reference model.
[[extra_bench]]
top       = "pair_tb"
files     = ["model/ttb_model_pkg.sv", "tb/ttb_bench_pkg.sv", "tb/lane_source.sv", "tb/pair_tb.sv"]
plusargs  = ["+test=boundary", "+test=pedestal_write", "+test=header_error", "+test=sequence_break",
             "+test=crc_every_crossing", "+test=damaged_after_hunt", "+test=damaged_after_jump",
             "+test=damaged_after_hunt_crc", "+test=damaged_after_jump_crc", "+test=jump_crc"]
timescale = "1ns/1ps"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["bank_data[15]", "bank_data[31]", "bank_data[47]", "bank_data[63]"]
reason = "bit 15 of every tower word is zero by the bank word format"

# ============================================================================
# Scan
# ============================================================================

# The flow swaps every flop for its scan twin after synthesis and stitches
# four chains from scan_in to scan_out. scan_en also opens the clock gates,
# which the RTL already wires.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the partition flow after synthesis"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["em_buffer.write_gray", "had_buffer.write_gray", "em_buffer.select_gray", "had_buffer.select_gray"]
reason = "elastic buffer pointers in Gray code, one bit changing per step and at the wrap (specification, section 4.3), through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["em_buffer.lane_request", "em_buffer.lane_acknowledge", "em_buffer.core_request", "em_buffer.core_acknowledge",
          "had_buffer.lane_request", "had_buffer.lane_acknowledge", "had_buffer.core_request", "had_buffer.core_acknowledge"]
reason = "levels of the buffer's four-phase reset exchange, each held until the far side answers (specification, section 4.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["em_buffer.overflow_toggle", "had_buffer.overflow_toggle"]
reason = "overflow event as a toggle level, which changes at most once per word and is compared after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["em_receiver.locked", "had_receiver.locked"]
reason = "lock flag of each lane receiver, a register level sampled by the deskew logic"

[[crossing]]
scheme = "reset"
from   = ["lane_em_rst_n"]
to     = ["em_reset_sync.first_stage"]
reason = "asynchronous EM lane reset into its three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["lane_had_rst_n"]
to     = ["had_reset_sync.first_stage"]
reason = "asynchronous hadronic lane reset into its three-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["em_buffer.g_entry[*].stored"]
to     = ["em_buffer.head_crc_error", "em_buffer.head_header", "em_buffer.head_word"]
reason = "EM buffer entries, written before the write pointer moves and read into the head register only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["had_buffer.g_entry[*].stored"]
to     = ["had_buffer.head_crc_error", "had_buffer.head_header", "had_buffer.head_word"]
reason = "hadronic buffer entries, written before the write pointer moves and read into the head register only once the synchronized write pointer shows them"


# ============================================================================
# Faults: each of the project's own checks, seen to fail on a bad input
# ============================================================================

# Patches and damaging builds are under tests/cases/faults (README.md there).

[[fault]]
name    = "model_offset"
patch   = "tests/cases/faults/model_offset.patch"
command = "make model-check"
says    = "MODEL FAIL"

[[fault]]
name    = "gate_clock_inverted"
patch   = "tests/cases/faults/gate_clock_inverted.patch"
command = "make gate-clock"
says    = "GATE CLOCK FAIL"

[[fault]]
name    = "scan_si_to_d"
build   = "python3 tests/cases/faults/scan_si_to_d.py build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v 100"
command = "make scan-shift"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v"]

[[fault]]
name    = "slvt_swap"
build   = "FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FAULT_ODB=build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb openroad -threads 2 -no_init -no_splash -exit tests/cases/faults/slvt_swap.tcl"
command = "TARGETS_ODB=build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb openroad -threads 2 -no_init -no_splash -exit scripts/targets.tcl"
says    = "misses in ttb_pair"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb"]

[[fault]]
name    = "cell_to_corner"
build   = "FAULT_ODB=build/flow/ttb_pair/results/asap7/ttb_pair/base/3_place.odb openroad -threads 2 -no_init -no_splash -exit tests/cases/faults/cell_to_corner.tcl"
command = "CHECK_ODB=build/flow/ttb_pair/results/asap7/ttb_pair/base/3_place.odb CHECK_CONFIG=flow/ttb_pair/config.mk openroad -threads 2 -no_init -no_splash -exit scripts/check_floorplan.tcl"
says    = "cells lie in the keep-out band"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/base/3_place.odb"]

# The hand-off timing check writes the partition's views and constraints
# first, so its fault damages their writer.
[[fault]]
name    = "handoff_ideal_clocks"
patch   = "tests/cases/faults/handoff_ideal_clocks.patch"
command = "make handoff-timing-ttb_pair-func-slow"
says    = "differs from the project's timing"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.gds",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef"]

[[fault]]
name    = "stage_log_cut"
build   = "python3 tests/cases/faults/log_cut.py build/flow/ttb_pair/logs/asap7/ttb_pair/base/3_3_place_gp.log"
command = "python3 scripts/stage_times.py build ttb_pair"
says    = "STAGE TIMES FAIL"
