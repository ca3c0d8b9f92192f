#!/bin/sh
# ============================================================================
# run.sh
# Four-state reset run of the top level in Icarus, then the same bench in
# Verilator from random power-up values
# ============================================================================
# Icarus: no control value is unknown once the resets have let go. An if
# or a case statement takes an unknown condition as false, so a register
# left out of reset can hide there. Verilator then starts every register
# and memory bit at a random value (four seeds): the control values, folded
# into a signature, must not depend on them.
# Extra source files given as arguments are compiled in as further top-level
# modules, which is how a deliberate fault is tried on the check.
set -e
cd "$(dirname "$0")/../.."
out=build/four_state
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
extra_tops=$(for extra in "$@"; do echo -s "$(basename "$extra" .sv)"; done)

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb $extra_tops \
    $rtl sim/fakeram_256x128.v sim/fakeregfile_128x64.v "$cells" \
    tests/four_state/four_state_tb.sv "$@" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/four_state.vvp" | tee "$out/run.log"
grep -q "FOUR STATE PASS" "$out/run.log"

# Random power-up values. Verilator has no model of the clock gate cell
# in the kit's Verilog, so it takes the one of the scan check.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module four_state_tb -Mdir "$out/verilator" \
    $rtl sim/fakeram_256x128.v sim/fakeregfile_128x64.v tests/scan/clock_gate_cells.v \
    tests/four_state/four_state_tb.sv "$@" > "$out/verilator_build.log" 2>&1 \
    || { cat "$out/verilator_build.log"; exit 1; }
rm -f "$out/signatures.txt"
for seed in 1 2 3 4; do
    "$out/verilator/Vfour_state_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/seed_$seed.log" 2>&1 \
        || { cat "$out/seed_$seed.log"; echo "FOUR STATE FAIL: Verilator run of seed $seed ended in error"; exit 1; }
    signature=$(sed -n 's/^CONTROL SIGNATURE \([0-9a-f]*\)$/\1/p' "$out/seed_$seed.log")
    if [ -z "$signature" ] || ! grep -q "FOUR STATE PASS" "$out/seed_$seed.log"; then
        cat "$out/seed_$seed.log"
        echo "FOUR STATE FAIL: Verilator run of seed $seed gave no signature or no pass"
        exit 1
    fi
    echo "seed $seed: control signature $signature" | tee -a "$out/signatures.txt"
done
if [ "$(cut -d' ' -f5 "$out/signatures.txt" | sort -u | wc -l)" -ne 1 ]; then
    echo "FOUR STATE FAIL: control values after reset depend on the power-up values"
    exit 1
fi
echo "FOUR STATE PASS: four random power-up states give the same control values"
