#!/usr/bin/env bash
# Shift simulation of the stitched scan chains.
# Usage: scan_shift.sh [NETLIST] [CHAIN_REPORT] [WORK_DIR]
set -euo pipefail

netlist=${1:-build/scan/3_3_scan_stitch.v}
chain_report=${2:-build/scan/scan_chains.rpt}
work=${3:-build/scan/shift}
threads=${SCAN_THREADS:-3}
project=$(cd "$(dirname "$0")/.." && pwd)
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

mkdir -p "$work"
export TMPDIR=/tmp

# chain lengths
# Every scan flop of the netlist must stand on one of the reported chains.
mapfile -t lengths < <(awk '$1 ~ /^[0-9]+$/ && ($2 == "core_clk" || $2 == "pclk") { print $3 }' "$chain_report")
if [ "${#lengths[@]}" -ne 9 ]; then
    echo "SCAN SHIFT FAIL: $chain_report lists ${#lengths[@]} chains, not 9"
    exit 1
fi
chained=0
for length in "${lengths[@]}"; do
    chained=$((chained + length))
done
scan_flops=$(grep -cE '^\s*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s' "$netlist")
if [ "$chained" -ne "$scan_flops" ]; then
    echo "SCAN SHIFT FAIL: the chains hold $chained flops, the netlist has $scan_flops scan flops"
    exit 1
fi

# cell models
# Yosys turns the function of each cell in the slow Liberty views into a Verilog model.
# It has none for the clock gate, whose model is in tests/scan.
if [ ! -s "$work/cells.v" ]; then
    script=""
    for view in "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_*.lib*; do
        script+="read_liberty -ignore_miss_func $view; "
    done
    yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v.tmp"
    mv "$work/cells.v.tmp" "$work/cells.v"
fi

# physical-only cells
# The final netlist lists the fillers and taps, which have no pins and no model, so every
# instance without a connection is left out of the simulation.
sed -E '/^\s*[A-Za-z_][A-Za-z0-9_]*\s+[^ ]+\s*\(\);\s*$/d' "$netlist" > "$work/netlist.v"
echo "physical-only instances left out: $(( $(wc -l < "$netlist") - $(wc -l < "$work/netlist.v") ))"

# build
start=$(date +%s)
verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" "$project/tests/scan/icg_model.v" "$project"/rtl/models/fakeram*.v \
    "$work/netlist.v" "$project/tests/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -n 40 "$work/build.log"; echo "SCAN SHIFT FAIL: the testbench did not build"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
status=0
"$work/obj/scan_shift" "+lengths=$(IFS=,; echo "${lengths[*]}")" > "$work/shift.log" 2>&1 || status=$?
cat "$work/shift.log"
echo "shift: $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/shift.log"; then
    exit 1
fi
