# ============================================================================
# ttb_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/ttb_top.limits.toml"
design  = "design.json"
patience = 4

[vars]
pair_views  = "build/flow/ttb_pair/abstract"
top_results = "build/flow/ttb_top/results/asap7/ttb_top/base"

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
gds  = "build/flow/ttb_pair/results/asap7/ttb_pair/base/6_final.gds"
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
