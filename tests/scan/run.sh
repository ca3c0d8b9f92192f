#!/bin/sh
# ============================================================================
# run.sh
# Scan shift simulation of a partition or top netlist in Icarus
# ============================================================================
# Arguments: the netlist, the chain file written by scripts/scan_chains.tcl,
# the output folder and, for the top, the partition's netlist.
set -e
cd "$(dirname "$0")/../.."
netlist=$1
chains=$2
out=${3:-build/scan}
block=${4:-}
mkdir -p "$out"

# The top's chains run through the partition's netlist, and its SRAMs take
# their models.
level=""
models=""
if [ -n "$block" ]; then
    level="-DSCAN_TOP"
    models="sim/fakeram_256x128.v sim/fakeregfile_128x64.v"
fi

# Cell models
# Yosys reads every slow-corner Liberty file of the kit, which gives each
# cell its function. Clock gates have none there and come from
# clock_gate_cells.v.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)
if [ ! -f "$out/cells.v" ]; then
    yosys -q -l "$out/cells.log" -p "
        $(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done)
        write_verilog -noattr $out/cells.v"
fi

# OpenROAD writes the port release without escaping it, and release is a
# Verilog keyword, so a copy of the netlists gets the escaped name back, in
# the partition's ports and in the top's connections to them.
sed -e 's/\([^A-Za-z0-9_$\\.]\)release\([^A-Za-z0-9_$]\)/\1\\release \2/g' \
    -e 's/\.release(/.\\release (/g' "$netlist" $block > "$out/netlist.v"

# Chain lengths and polarity as plusargs
plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $3, $1, $4 }' "$chains")

iverilog -g2012 $level -o "$out/scan_shift.vvp" -s scan_shift_tb \
    "$out/netlist.v" "$out/cells.v" tests/scan/clock_gate_cells.v $models tests/scan/scan_shift_tb.sv \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" $plusargs | tee "$out/run.log"
grep -q "SCAN SHIFT PASS" "$out/run.log"
