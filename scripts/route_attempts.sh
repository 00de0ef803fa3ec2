#!/usr/bin/env bash
# Runs a detailed-route session up to three times: route_attempts.sh PIN_FILE LOG COMMAND...
#
# A detailed route beside kept wires can stop on DRT-1231, a pin without an access point,
# on a net that no ECO touched ('signoff help closing', asap7 at 20,000 cells and more;
# r26). When the session stops so, the pins that the router named are added to PIN_FILE,
# whose nets the session then routes again (flow/eco_slew_route.tcl), and it runs again.
# Any other failure, a stop that names no pin, or a pin named a second time ends the
# attempts with the session's status. Each attempt's output stays in LOG.N; LOG is the
# last one's.
set -uo pipefail
if [ $# -lt 3 ]; then
    echo "usage: route_attempts.sh PIN_FILE LOG COMMAND..." >&2
    exit 2
fi
pins=$1
log=$2
shift 2
rm -f "$pins" "$log".[0-9]
for attempt in 1 2 3; do
    "$@" 2>&1 | tee "$log.$attempt"
    status=$?
    cp "$log.$attempt" "$log"
    if [ $status -eq 0 ]; then
        echo "route attempts: attempt $attempt passed"
        exit 0
    fi
    named=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log.$attempt" | sort -u)
    if [ -z "$named" ]; then
        echo "route attempts: attempt $attempt failed (status $status) without DRT-1231"
        exit $status
    fi
    if [ -f "$pins" ] && grep -qxF -f "$pins" <<<"$named"; then
        echo "route attempts: attempt $attempt named a pin again:"
        grep -xF -f "$pins" <<<"$named"
        exit 1
    fi
    echo "$named" >> "$pins"
    echo "route attempts: attempt $attempt stopped on DRT-1231 at $(wc -l <<<"$named") pins, now $(wc -l < "$pins") listed in $pins:"
    echo "$named"
done
echo "route attempts: three attempts stopped on DRT-1231"
exit 1
