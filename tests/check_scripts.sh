#!/usr/bin/env bash
# Bad inputs on which the project's own checks must fail. Each case prints its outcome;
# the script exits non-zero when a check passes a bad input or cannot run.
set -uo pipefail
out=${1:-build/tests}
mkdir -p "$out"
failed=0

# cell_report.tcl on a database that is three quarters SLVT
if ! BAD_DB=$out/cell_report_bad.odb openroad -no_init -no_splash -exit tests/cases/cell_report_bad.tcl \
        > "$out/cell_report_bad_build.log" 2>&1 || [ ! -f "$out/cell_report_bad.odb" ]; then
    echo "FAIL cell_report: the bad database could not be built"
    failed=1
elif CELL_DB=$out/cell_report_bad.odb openroad -no_init -no_splash -exit scripts/cell_report.tcl \
        > "$out/cell_report_bad.log" 2>&1; then
    echo "FAIL cell_report passed a database with 75% SLVT"
    failed=1
elif grep -q "SLVT share 75.0% against at most 32%: MISSED" "$out/cell_report_bad.log"; then
    echo "ok   cell_report fails a database with 75% SLVT"
else
    echo "FAIL cell_report failed the bad database for another reason:"
    tail -3 "$out/cell_report_bad.log"
    failed=1
fi
exit $failed
