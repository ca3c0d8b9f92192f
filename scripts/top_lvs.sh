#!/bin/sh
# ============================================================================
# top_lvs.sh
# Run the top-level LVS under time and memory limits
# ============================================================================

# Inputs come from the environment, with the routed top as default
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_NETLISTS=${PDK_NETLISTS:-/opt/pdk/asap7/netlist}
PYTHON=${PYTHON_EXE:-python3}
LVS_TOP=${LVS_TOP:-ttb_top}
LVS_RESULTS=${LVS_RESULTS:-build/flow/ttb_top/results/asap7/ttb_top/eco}
LVS_GDS=${LVS_GDS:-$LVS_RESULTS/6_final.gds}
LVS_NETLIST=${LVS_NETLIST:-$LVS_RESULTS/6_final.v}
LVS_PARTITION_LEF=${LVS_PARTITION_LEF:-build/flow/ttb_pair/abstract/ttb_pair.lef}
LVS_SRAM_LEFS=${LVS_SRAM_LEFS:-"$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"}
LVS_DIR=${LVS_DIR:-build/checks/top_lvs}
LVS_SECONDS=${LVS_SECONDS:-2700}
LVS_MEMORY_GB=${LVS_MEMORY_GB:-12}
LVS_THREADS=${LVS_THREADS:-4}

mkdir -p "$LVS_DIR" || { echo "TOP LVS FAIL: cannot create $LVS_DIR"; exit 1; }
log=$LVS_DIR/top_lvs.log

abstracts=""
for lef in $LVS_PARTITION_LEF $LVS_SRAM_LEFS; do
    abstracts="$abstracts --abstract $lef"
done

# ============================================================================
# Run
# ============================================================================

# The address-space limit stands in for a memory limit, because KLayout's
# own reservations stay far below it: the routed top peaks near 1.5 GB.
/usr/bin/time -f "peak memory %M kB, wall time %e s" -o "$LVS_DIR/time.txt" \
    prlimit --as=$((LVS_MEMORY_GB * 1024 * 1024 * 1024)) -- \
    timeout "$LVS_SECONDS" \
    "$PYTHON" "$(dirname "$0")/top_lvs.py" \
        --top "$LVS_TOP" \
        --gds "$LVS_GDS" \
        --netlist "$LVS_NETLIST" \
        $abstracts \
        --cdl "$PDK_NETLISTS/asap7sc7p5t_28_R.cdl" \
        --cdl "$PDK_NETLISTS/asap7sc7p5t_28_L.cdl" \
        --cdl "$PDK_NETLISTS/asap7sc7p5t_28_SL.cdl" \
        --threads "$LVS_THREADS" \
        --report "$LVS_DIR/top_lvs.rpt" \
        --lvsdb "$LVS_DIR/top_lvs.lvsdb" \
    > "$log" 2>&1
status=$?

# ============================================================================
# Verdict
# ============================================================================

grep -v '^TOP LVS ' "$log"
cat "$LVS_DIR/time.txt" 2>/dev/null
verdict=$(grep '^TOP LVS ' "$log" | tail -n 1)

if [ $status -eq 124 ]; then
    echo "TOP LVS FAIL: time-out after $LVS_SECONDS s"
    exit 1
fi
if [ $status -ne 0 ] && [ -z "$verdict" ]; then
    echo "TOP LVS FAIL: ended with status $status, see $log"
    exit 1
fi
if [ $status -eq 0 ] && [ "$verdict" != "TOP LVS PASS" ]; then
    echo "TOP LVS FAIL: no verdict, see $log"
    exit 1
fi
echo "$verdict"
[ "$verdict" = "TOP LVS PASS" ]
