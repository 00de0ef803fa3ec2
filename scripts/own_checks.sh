#!/usr/bin/env bash
# The project's own checks on the final database: what the sign-off command does not
# measure. Each runs, whatever the others gave, and the script exits non-zero if any
# missed its target or could not run.
# Usage: own_checks.sh FLOW_BUILD OUT_DIR THREADS [SCAN_CHAINS]
set -uo pipefail
flow=$1
out=$2
threads=${3:-6}
chains=${4:-build/scan/scan_chains.rpt}
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
status=0

run() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "met     $name" | tee -a "$summary"
    else
        echo "MISSED  $name (see $out/$name.log)" | tee -a "$summary"
        status=1
    fi
}

# clock trunk, spread, insertion, skew and gated share on the extracted database
run clock_report env FLOW_BUILD="$flow" FLOW_THREADS="$threads" CLOCK_DB="$flow/6_final.odb" \
    CLOCK_SPEF="$flow/6_final.spef" openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl
# utilization over the L and the floorplan rules
run floorplan env CHECK_DB="$flow/6_final.odb" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
# SLVT share
run slvt_share env CELL_DB="$flow/6_final.odb" openroad -no_init -no_splash -exit scripts/cell_report.tcl
# a shift through every chain of the final netlist
run scan_shift env SCAN_THREADS="$threads" scripts/scan_shift.sh "$flow/6_final.v" "$chains" "$out/shift"
# no control output unknown after reset, four-state
run reset_xcheck make --no-print-directory xcheck

cat "$summary"
exit $status
