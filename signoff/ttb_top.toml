# ============================================================================
# ttb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/ttb_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
pair_views  = "build/flow/ttb_pair/abstract"
top_results = "build/flow/ttb_top/results/asap7/ttb_top/eco"

[files]
synth = "$top_results/1_2_yosys.v"
odb   = "$top_results/6_final.odb"
gds   = "$top_results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ttb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ttb_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "ttb_pair"
lef  = "$pair_views/ttb_pair.lef"
gds  = "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.gds"
lib  = { slow = "$pair_views/ttb_pair_slow.lib", typical = "$pair_views/ttb_pair_typical.lib", fast = "$pair_views/ttb_pair_fast.lib" }

# ============================================================================
# Scan ports, the project's own budgets
# ============================================================================

# 40% of the chain's period on each side, as derived in the specification
[[timing.port]]
name      = ["scan_in"]
modes     = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out"]
modes      = ["func", "shift"]
output_pct = [0, 40]

# ============================================================================
# Scan
# ============================================================================

# The top flow swaps every top flop for its scan twin after synthesis and
# stitches chains 32 to 34 from scan_in to scan_out. Chains 0 to 31 run
# through the partitions, which insert their own.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the top's own chains are inserted by the top flow after synthesis"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge", "u_bridge.core_unready", "u_bridge.ring_request"]
reason = "levels of the configuration bridge's four-phase handshake between the ring and the core, each held until the far side answers (specification, section 8.3)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage"]
reason = "asynchronous core reset into its three-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage"]
reason = "asynchronous ring reset into its three-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.access_rdata"]
to     = ["u_ring.packet"]
reason = "read data of a bridge access, held in the core until the acknowledge level, which the ring samples through its synchronizer before it loads the packet"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.packet"]
to     = ["u_bridge.address", "u_bridge.cfg_wdata", "u_bridge.cfg_write"]
reason = "address, data and direction of a ring request, held in the ring's packet until the request level has passed the core's synchronizer"

[[crossing]]
scheme = "other"
from   = ["lane_em*_rst_n", "lane_had*_rst_n"]
to     = ["u_pair*.lane_em_rst_n", "u_pair*.lane_had_rst_n"]
reason = "asynchronous lane resets, wired straight to the partitions' pins; the three-stage reset synchronizer behind each pin is checked by the partition's own run"

# ============================================================================
# Faults: each of the project's own checks, seen to fail on a bad input
# ============================================================================

# Patches and damaging builds are under tests/cases/faults (README.md there).

[[fault]]
name    = "framer_reset"
patch   = "tests/cases/faults/framer_reset.patch"
command = "make four-state"
says    = "FOUR STATE FAIL"

[[fault]]
name    = "flat_slow_leaf"
build   = "python3 tests/cases/faults/spef_slow_net.py build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v 'deskew.crossing[0]$_DFFE_PP_' CLK 300"
command = "mkdir -p build/checks && FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=build/checks/flat_fault.rpt TTB_VIEWS=flow sta -threads 3 -no_init -no_splash -exit scripts/flat_timing.tcl"
says    = "misses in func at SS"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.spef",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v"]

# The Gray-bus check times the top flat with its partitions, so its fault
# needs both levels' routed views.
[[fault]]
name    = "gray_slow_bit"
build   = "python3 tests/cases/faults/spef_slow_net.py build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v 'em_buffer.write_pointer_sync.first_stage[2]$_DFF_P_' D 300"
command = "GRAY_CORNER=slow TTB_VIEWS=flow sta -threads 3 -no_init -no_splash -exit scripts/gray_bus.tcl"
says    = "buses missed at SS"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.spef",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v"]

[[fault]]
name    = "gray_missing_bus"
build   = "sed -i 's/head_pointer_sync\\.first_stage\\[1\\]/head_pointer_sync.moved_stage[1]/g' build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v"
command = "GRAY_CORNER=slow TTB_VIEWS=flow sta -threads 3 -no_init -no_splash -exit scripts/gray_bus.tcl"
says    = "buses missing at SS"
needs   = ["build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.spef",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.spef",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v"]

[[fault]]
name    = "top_scan_si_to_d"
build   = "python3 tests/cases/faults/scan_si_to_d.py build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v 200"
command = "make top-scan-check"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.odb",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.odb",
           "build/flow/ttb_pair/results/asap7/ttb_pair/eco/6_final.v"]

[[fault]]
name    = "top_lvs_si_to_d"
build   = "python3 tests/cases/faults/scan_si_to_d.py build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v 300"
command = "make top-lvs"
says    = "TOP LVS FAIL"
needs   = ["build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.gds",
           "build/flow/ttb_top/results/asap7/ttb_top/eco/6_final.v"]
