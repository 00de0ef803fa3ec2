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

# clock_report.tcl (the trunk report) on a small placed network whose fetch gate sits
# behind eight extra trunk buffers, with ten of its sixteen flops on the free branch
if ! BAD_DB=$out/clock_report_bad.odb FLOW_BUILD=$out FLOW_THREADS=1 openroad -no_init -no_splash -exit \
        tests/cases/clock_report_bad.tcl > "$out/clock_report_bad_build.log" 2>&1 || [ ! -f "$out/clock_report_bad.odb" ]; then
    echo "FAIL clock_report: the bad database could not be built"
    failed=1
elif FLOW_BUILD=$out FLOW_THREADS=1 CLOCK_DB=$out/clock_report_bad.odb openroad -no_init -no_splash -exit \
        scripts/clock_report.tcl > "$out/clock_report_bad.log" 2>&1; then
    echo "FAIL clock_report passed a trunk with a 153 ps spread and 37.5% of flops gated"
    failed=1
elif grep -q "u_cg_fetch.u_icg/CLK .* MISSED" "$out/clock_report_bad.log" \
        && grep -q "^trunk spread (ps) .* MISSED" "$out/clock_report_bad.log" \
        && grep -q "^flops behind a gate (%, 6 of 16) .* MISSED" "$out/clock_report_bad.log"; then
    echo "ok   clock_report fails a late fetch gate, its spread and a 37.5% gated share"
else
    echo "FAIL clock_report failed the bad network for another reason:"
    tail -3 "$out/clock_report_bad.log"
    failed=1
fi

# check_floorplan.tcl on a small L that holds every rule, once whole and once with the
# grid group of tile 1,0 left out, which the spare rule alone must fail
floorplan_case() {
    local name=$1 left_out=$2
    BAD_DB=$out/$name.odb SPARE_LEFT_OUT=$left_out openroad -no_init -no_splash -exit \
        tests/cases/floorplan_spares_bad.tcl > "$out/${name}_build.log" 2>&1 && [ -f "$out/$name.odb" ]
}
if ! floorplan_case floorplan_whole "" || ! floorplan_case floorplan_spares_bad grid_1_0; then
    echo "FAIL check_floorplan: the small L could not be built"
    failed=1
elif ! CHECK_DB=$out/floorplan_whole.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
        > "$out/floorplan_whole.log" 2>&1; then
    echo "FAIL check_floorplan failed the whole small L, so the bad case would prove nothing:"
    grep "^FAIL" "$out/floorplan_whole.log" || tail -3 "$out/floorplan_whole.log"
    failed=1
elif CHECK_DB=$out/floorplan_spares_bad.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
        > "$out/floorplan_spares_bad.log" 2>&1; then
    echo "FAIL check_floorplan passed an L with a spare group missing"
    failed=1
elif grep -q "^FAIL spare_groups .*21 of 22 groups whole, missing: spare_grid_1_0 (all 13 cells)" \
        "$out/floorplan_spares_bad.log" && [ "$(grep -c '^FAIL' "$out/floorplan_spares_bad.log")" -eq 1 ]; then
    echo "ok   check_floorplan fails a missing spare group, and only on that rule"
else
    echo "FAIL check_floorplan failed the L without spare_grid_1_0 for another reason:"
    grep "^FAIL" "$out/floorplan_spares_bad.log" || tail -3 "$out/floorplan_spares_bad.log"
    failed=1
fi

# hand-off read-back on bad views
# Each must fail with its own message, not for another reason.
expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL $name passed a bad view"
        failed=1
    elif grep -q -- "$message" "$out/$name.log"; then
        echo "ok   $name fails: $message"
    else
        echo "FAIL $name failed the bad view for another reason:"
        tail -3 "$out/$name.log"
        failed=1
    fi
}

# make names the views by absolute path (abspath of FLOW_BUILD), so the folder is given
# that way too; a relative one made every message differ from the expected one in CI.
case $out in
    /*) bad=$out/handoff_bad ;;
    *) bad=$(pwd -P)/$out/handoff_bad ;;
esac
rm -rf "$bad"
mkdir -p "$bad/reports"
cp tests/cases/handoff_abstract_bad.lef "$bad/6_final_abstract.lef"
cp tests/cases/handoff_func_bad.sdc "$bad/6_final_func_slow.sdc"
cp tests/cases/handoff_netlist_bad.v "$bad/6_final_pg.v"
expect_failure handoff_views "missing: $bad/6_final_slow.lib" \
    make --no-print-directory handoff-check FLOW_BUILD="$bad" FLOW_THREADS=1
expect_failure handoff_model_check "obstruction on M1 in the notch" \
    env FLOW_BUILD="$bad" FLOW_THREADS=1 FLOW_CORNERS=slow \
    openroad -no_init -no_splash -exit scripts/handoff_model_check.tcl
# the old kind of model at SS, against the flat block's slacks for the same ports (r22's
# model arcs and hand-off SDC, one port a group), without a derate on its arcs and with
# one table for setup and hold
model=$bad/model
mkdir -p "$model/reports"
cp tests/cases/handoff_model_abstract.lef "$model/6_final_abstract.lef"
cp tests/cases/handoff_model_optimistic.lib "$model/6_final_slow.lib"
sed 's/^library (samburu_rpe_slow)/library (samburu_rpe_slow_early)/' tests/cases/handoff_model_optimistic.lib \
    > "$model/6_final_slow_early.lib"
cp tests/cases/handoff_model_func_slow.sdc "$model/6_final_func_slow.sdc"
cp tests/cases/handoff_model_flat_slow.txt "$model/reports/handoff_block_func_slow.txt"
expect_failure handoff_model_optimistic "model optimistic against the flat block at SS: log_input_setup" \
    env FLOW_BUILD="$model" FLOW_THREADS=1 FLOW_CORNERS=slow \
    openroad -no_init -no_splash -exit scripts/handoff_model_check.tcl
expect_failure handoff_block_check "still uses source" \
    env FLOW_BUILD="$bad" FLOW_THREADS=1 FLOW_CORNERS=slow HANDOFF_MODE=func \
    openroad -no_init -no_splash -exit scripts/handoff_block_check.tcl
expect_failure handoff_netlist_check "has no VSS port" \
    env FLOW_BUILD="$bad" openroad -no_init -no_splash -exit scripts/handoff_netlist_check.tcl
if ! "$PYTHON_EXE" tests/cases/handoff_gds_bad.py "$bad/6_final.gds" > "$out/handoff_gds_bad_build.log" 2>&1; then
    echo "FAIL handoff_gds: the bad GDS could not be built"
    failed=1
else
    expect_failure handoff_gds "expected the one top cell samburu_rpe" \
        "$PYTHON_EXE" scripts/handoff_gds.py "$bad/6_final.gds"
fi
# route_attempts.sh: a session that names new pins without access points is run again
# with them listed; one that names a pin a second time ends the attempts with a failure.
pins='u_a.q\[1\]$_SDFFE_PP0P_/SE u_b.r\[3\]$_SDFFE_PP0P_/SE'
if ! FAKE_PINS=$pins FAKE_PIN_FILE=$out/route_pins.txt scripts/route_attempts.sh "$out/route_pins.txt" \
        "$out/route_attempts.log" tests/cases/route_attempts_fake.sh > "$out/route_attempts_run.log" 2>&1; then
    echo "FAIL route_attempts: a session that routes once its pins are listed failed:"
    tail -3 "$out/route_attempts_run.log"
    failed=1
elif [ "$(cat "$out/route_pins.txt")" != "$(tr ' ' '\n' <<<"$pins" | sort)" ] \
        || ! grep -q "attempt 2 passed" "$out/route_attempts_run.log"; then
    echo "FAIL route_attempts listed other pins or took other attempts:"
    cat "$out/route_pins.txt"
    failed=1
else
    echo "ok   route_attempts lists the pins named and passes on the second attempt"
fi
expect_failure route_attempts_repeat "attempt 2 named a pin again" \
    env FAKE_PINS="$pins" FAKE_PIN_FILE="$out/route_pins_repeat.txt" FAKE_REPEAT=1 \
    scripts/route_attempts.sh "$out/route_pins_repeat.txt" "$out/route_attempts_repeat_session.log" \
    tests/cases/route_attempts_fake.sh
exit $failed
