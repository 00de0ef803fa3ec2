#!/usr/bin/env bash
# A stand-in for a route session, for tests/check_scripts.sh: it stops as the router does
# on DRT-1231 for each pin of $FAKE_PINS that $FAKE_PIN_FILE does not list yet, and passes
# once the file lists them all. FAKE_REPEAT=1 makes it name the first pin every time.
set -u
missing=0
for pin in $FAKE_PINS; do
    if [ "${FAKE_REPEAT:-0}" = 1 ] || ! { [ -f "$FAKE_PIN_FILE" ] && grep -qxF "$pin" "$FAKE_PIN_FILE"; }; then
        echo "[ERROR DRT-1231] Pin $pin does not have access point"
        missing=1
        [ "${FAKE_REPEAT:-0}" = 1 ] && break
    fi
done
if [ $missing = 1 ]; then
    echo "Error: eco_slew_route.tcl, 111 DRT-1231"
    exit 1
fi
echo "routed"
