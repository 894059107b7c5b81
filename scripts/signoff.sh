#!/usr/bin/env bash
# Sign-off run on the final block: the signoff command, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
CONFIG=signoff/fc_tx_crypt.toml
OUT=$BUILD/signoff/full
LOGS=$BUILD/signoff/own
RESULTS=$BUILD/flow/results/asap7/fc_tx_crypt/base
PENDING=signoff/pending
mkdir -p "$LOGS"
failed=0

pending_row() {
    grep -qE "^$1[[:space:]]" "$PENDING"
}

# FUNCTIONAL ECO
cat "$BUILD/start/start.sha256" 2>/dev/null || echo "start: no checksum of the start database"
grep -E '^(changed endpoints|cells|nets)' "$BUILD/flow/patch/patch_report.txt" 2>/dev/null || echo "patch: no report"

# HAND-OFF VIEWS
# Built before the command, whose rebuilt check compares them with the committed ones
if ! make --no-print-directory views VIEWS_THREADS="$THREADS" >"$LOGS/views.log" 2>&1; then
    echo "FAIL views (log $LOGS/views.log)"
    failed=$((failed + 1))
fi

# SIGNOFF COMMAND
signoff run "$CONFIG" -j "$THREADS" --out "$OUT" --record >"$LOGS/signoff.log" 2>&1
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$LOGS/signoff.log" | tail -n 1)
echo "signoff: ${verdict:-no verdict (log $LOGS/signoff.log)}"
case "$verdict" in
    "SIGNOFF PASS"* | "SIGNOFF OPEN"*) ;;
    *) failed=$((failed + 1)) ;;
esac

# OWN CHECKS
# A check that fails stands open only under a pending row with its name; a row whose check
# passes is stale and fails the run, as the command does with its own rows.
# The command names them SS.spef and FF.spef; the match ignores case (up to run 17 it did not,
# and check_skew.tcl fell back to its own extraction)
SPEF_SS=$(find "$OUT/parasitics" -maxdepth 1 -iname 'ss.spef' 2>/dev/null | head -n 1)
SPEF_FF=$(find "$OUT/parasitics" -maxdepth 1 -iname 'ff.spef' 2>/dev/null | head -n 1)
own() {
    local name=$1
    shift
    if "$@" >"$LOGS/$name.log" 2>&1; then
        if pending_row "$name"; then
            echo "FAIL $name: passes, but signoff/pending still lists it"
            failed=$((failed + 1))
        else
            echo "PASS $name"
        fi
    elif pending_row "$name"; then
        echo "OPEN $name (pending; log $LOGS/$name.log)"
    else
        echo "FAIL $name (log $LOGS/$name.log)"
        failed=$((failed + 1))
    fi
}

own check_utilization make --no-print-directory check-utilization
own check_rules make --no-print-directory check-rules
own check_skew make --no-print-directory check-skew RULES_SPEF_SS="$SPEF_SS" RULES_SPEF_FF="$SPEF_FF"
own check_vt make --no-print-directory check-vt
own four_state make --no-print-directory four-state
own scan_shift make --no-print-directory scan-shift SCAN_SHIFT_ODB="$RESULTS/6_final.odb"
own check_integration make --no-print-directory check-integration

# BAD INPUTS
own own_checks_bad_inputs make --no-print-directory check-own-tests four-state-bad scan-shift-bad check-integration-bad trunk-held-test \
    SCAN_SHIFT_ODB="$RESULTS/6_final.odb"

for name in signoff check_utilization check_rules check_skew check_vt four_state scan_shift check_integration own_checks_bad_inputs; do
    [ -f "$LOGS/$name.log" ] && { echo "--- $name"; tail -n 12 "$LOGS/$name.log"; }
done
echo "make signoff: $failed failed"
[ "$failed" -eq 0 ]
