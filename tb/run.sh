#!/bin/bash
# Builds the testbench once and runs every plusargs entry of design.json.
# Usage: tb/run.sh [output folder], build/tb by default
set -uo pipefail

cd "$(dirname "$0")/.."

out_dir=${1:-build/tb}
object_dir=$out_dir/obj
log_dir=$out_dir/logs
mkdir -p "$object_dir" "$log_dir"

mapfile -t design_files < <(jq -r '.files[]' design.json)
mapfile -t bench_files < <(jq -r '.bench.files[]' design.json)
mapfile -t runs < <(jq -r '.bench.plusargs[]' design.json)

verilator --binary --timing -j 4 -Wno-fatal --top-module tb_samburu_rpe -Itb -Irtl \
    "${bench_files[@]}" "${design_files[@]}" rtl/models/*.v tests/models/*.v \
    --Mdir "$object_dir" > "$log_dir/build.log" 2>&1 || {
    tail -30 "$log_dir/build.log"
    echo "build failed"
    exit 1
}

failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$object_dir/Vtb_samburu_rpe" $run +period_ns=1.25 > "$log_dir/$name.log" 2>&1
    end=$(date +%s.%N)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log_dir/$name.log" | tail -1)
    if [ "$(grep -v '^- ' "$log_dir/$name.log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|ERROR\|%Error' "$log_dir/$name.log"; then
        verdict="FAIL${verdict:+ ($verdict)}"
        failures=$((failures + 1))
    else
        verdict=PASS
    fi
    printf '%-32s %-6s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
    grep '^FIGURE' "$log_dir/$name.log" | sed 's/^/    /'
    [ "$verdict" != PASS ] && grep -m 2 'ERROR' "$log_dir/$name.log" | sed 's/^/    /'
done
total_end=$(date +%s.%N)
printf 'total %.2f s, %d failing\n' "$(echo "$total_end - $total_start" | bc)" "$failures"
[ "$failures" -eq 0 ]
