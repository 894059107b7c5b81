#!/usr/bin/env bash
# Landing checks, two groups side by side: function on the RTL, and the flow through placement.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
CONFIG=signoff/fc_tx_crypt.toml
PLACED=$BUILD/flow/results/asap7/fc_tx_crypt/base/3_place.odb
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# FUNCTION GROUP
function_group() {
    signoff run "$CONFIG" --only "$FUNCTION_CHECKS" -j 6 --out "$BUILD/signoff/ci-function" >"$LOGS/function.log" 2>&1
}

# FLOW GROUP
flow_group() {
    make --no-print-directory flow-ci FLOW_THREADS=8 >"$LOGS/flow.log" 2>&1 || return 1
    make --no-print-directory scan-shift scan-shift-bad >"$LOGS/scan.log" 2>&1 || return 1
    signoff run "$CONFIG" --early "$PLACED" --out "$BUILD/signoff/ci-early" >"$LOGS/early.log" 2>&1
}

# MODEL
model_group() {
    python3 model/test_model.py >"$LOGS/model.log" 2>&1 || return 1
    make --no-print-directory four-state four-state-bad >"$LOGS/four_state.log" 2>&1 || return 1
    make --no-print-directory check-integration check-integration-bad >"$LOGS/integration.log" 2>&1
}

function_group & function_pid=$!
flow_group & flow_pid=$!
model_group & model_pid=$!

passed=0
failed=0
for entry in "function:$function_pid" "flow:$flow_pid" "model:$model_pid"; do
    name=${entry%%:*}
    if wait "${entry##*:}"; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (log $LOGS/$name.log)"
    fi
done

for log in function flow scan early model four_state; do
    [ -f "$LOGS/$log.log" ] && { echo "--- $log"; tail -n 15 "$LOGS/$log.log"; }
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
