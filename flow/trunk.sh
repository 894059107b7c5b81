#!/usr/bin/env bash
# TRUNK ROUTE STAGE (doc/plan.rst, "Trunk route")
# Between global and detailed routing: the core_clk trunk nets, as check_rules.tcl's rule 2
# finds them, are routed alone on a copy of the global-routed block (flow/trunk_route.tcl),
# their wires written into the block as FIXED (flow/trunk_transfer.py), and rule 2 measured on
# the result. Nets that still leave M6 and M7 beyond pin access are routed again, with the pin
# windows their steps used obstructed (flow/trunk_repass.py), up to TRUNK_PASSES passes.
# The block with the trunk then replaces 5_1_grt.odb, which the detailed route reads; the
# global router's block is kept as 5_1_grt_plain.odb.
#
# The stage is redone when the global-routed block or one of its scripts changes in content:
# 5_1_trunk.done records the checksums of its inputs and of the block it wrote.
#
# Usage: trunk.sh RESULTS LOGS WORK THREADS
set -euo pipefail
cd "$(dirname "$0")/.."
RESULTS=$1
LOGS=$2
WORK=$3
THREADS=$4
PASSES=${TRUNK_PASSES:-4}
WINDOWS=${TRUNK_WINDOWS:-M2 0.4 0.4 M3 0.4 0.4 M4 0.8 0.15 M5 0 0.8}
GRT=$RESULTS/5_1_grt.odb
PLAIN=$RESULTS/5_1_grt_plain.odb
DONE=$RESULTS/5_1_trunk.done
OPENROAD="openroad -no_init -no_splash -exit"

sum() { sha256sum "$1" | cut -d' ' -f1; }
scripts_sum() {
    cat flow/trunk.sh flow/trunk_route.tcl flow/trunk_transfer.py flow/trunk_repass.py scripts/check_rules.tcl \
        | sha256sum | cut -d' ' -f1
    echo "$PASSES $WINDOWS"
}

[ -f "$GRT" ] || { echo "trunk: no $GRT"; exit 1; }
if [ -f "$DONE" ] && [ "$(sum "$GRT")" = "$(sed -n 's/^output //p' "$DONE")" ]; then
    # 5_1_grt.odb is this stage's own output
    if [ "$(scripts_sum | tr '\n' ' ')" = "$(sed -n 's/^scripts //p' "$DONE")" ] \
        && [ -f "$PLAIN" ] && [ "$(sum "$PLAIN")" = "$(sed -n 's/^input //p' "$DONE")" ]; then
        echo "trunk: up to date ($(sed -n 's/^result //p' "$DONE"))"
        exit 0
    fi
    [ -f "$PLAIN" ] || { echo "trunk: 5_1_grt.odb holds a trunk but 5_1_grt_plain.odb is missing"; exit 1; }
    echo "trunk: scripts changed, routing the trunk again on 5_1_grt_plain.odb"
else
    # A new global route
    cp "$GRT" "$PLAIN"
fi
rm -rf "$WORK"
mkdir -p "$WORK" "$LOGS"
start=$(date +%s)

# TRUNK NETS, by rule 2's own tracing
FC_DESIGN=$PLAIN FC_TRUNK_LIST=$WORK/trunk_nets.txt $OPENROAD -threads 1 scripts/check_rules.tcl \
    >"$LOGS/5_1_trunk_list.log" 2>&1 || true
[ -s "$WORK/trunk_nets.txt" ] || { echo "trunk: no trunk nets listed (log $LOGS/5_1_trunk_list.log)"; exit 1; }
echo "trunk: $(wc -l <"$WORK/trunk_nets.txt") trunk nets"

input=$PLAIN
only=
extra=
windows_in=
result=
for pass in $(seq 1 "$PASSES"); do
    FC_INPUT=$input FC_TRUNK=$WORK/trunk_nets.txt FC_ONLY=$only FC_EXTRA=$extra FC_WINDOWS_IN=$windows_in \
        FC_WIN="$WINDOWS" FC_OUTPUT=$WORK/pass$pass \
        $OPENROAD -threads "$THREADS" flow/trunk_route.tcl >"$LOGS/5_1_trunk_pass$pass.log" 2>&1 \
        || { echo "trunk: pass $pass failed (log $LOGS/5_1_trunk_pass$pass.log)"; exit 1; }
    [ -f "$WORK/pass$pass.drc.rpt" ] || { echo "trunk: pass $pass wrote no violation report"; exit 1; }
    # A pass that is not clean is of no use. The first one stops the stage; a later one is set
    # aside, and the block of the pass before it goes on.
    fault=
    if grep -qE 'Start (2[3-9]|[3-9][0-9])(st|nd|rd|th) [a-z ]*iteration' "$LOGS/5_1_trunk_pass$pass.log"; then
        fault="reached the near-marker passes (iteration 23 on)"
    fi
    violations=$(grep -c 'violation type:' "$WORK/pass$pass.drc.rpt" || true)
    if [ "$violations" -ne 0 ]; then
        fault="left $violations violations ($WORK/pass$pass.drc.rpt)"
    fi
    if [ -n "$fault" ]; then
        echo "trunk: pass $pass $fault"
        [ "$pass" -gt 1 ] || exit 1
        pass=$((pass - 1))
        result="$result; pass $((pass + 1)) set aside: $fault"
        break
    fi
    # Into the block: every trunk net from the first pass, the rerouted ones from later passes
    FC_SOURCE=$WORK/pass$pass.odb FC_TARGET=$input FC_TRUNK=${only:-$WORK/trunk_nets.txt} \
        FC_OUTPUT=$WORK/block$pass.odb \
        $OPENROAD -python flow/trunk_transfer.py >"$LOGS/5_1_trunk_transfer$pass.log" 2>&1 \
        || { echo "trunk: transfer of pass $pass failed (log $LOGS/5_1_trunk_transfer$pass.log)"; exit 1; }
    FC_DESIGN=$WORK/block$pass.odb FC_SEGMENTS=$WORK/segments$pass.txt $OPENROAD -threads 1 scripts/check_rules.tcl \
        >"$LOGS/5_1_trunk_rules$pass.log" 2>&1 || true
    rule=$(grep -E '^(PASS|FAIL) +rule_clock_layers' "$LOGS/5_1_trunk_rules$pass.log" || true)
    [ -n "$rule" ] || { echo "trunk: no rule 2 line after pass $pass (log $LOGS/5_1_trunk_rules$pass.log)"; exit 1; }
    result="pass $pass: $(echo "$rule" | sed 's/  */ /g')"
    echo "trunk: $result"
    if [[ $rule == PASS* ]] || [ "$pass" -eq "$PASSES" ]; then
        break
    fi
    FC_SEGMENTS=$WORK/segments$pass.txt FC_WINDOWS=$WORK/pass1.windows FC_ONLY=$WORK/only$((pass + 1)).txt \
        FC_EXTRA=$WORK/extra$((pass + 1)).new python3 flow/trunk_repass.py | tee "$LOGS/5_1_trunk_repass$((pass + 1)).log"
    # Obstructions add up from pass to pass, so that a net routed again cannot go back to a
    # window that an earlier pass closed to it
    cat ${extra:+"$extra"} "$WORK/extra$((pass + 1)).new" >"$WORK/extra$((pass + 1)).txt"
    input=$WORK/block$pass.odb
    only=$WORK/only$((pass + 1)).txt
    extra=$WORK/extra$((pass + 1)).txt
    windows_in=$WORK/pass1.windows
done

cp "$WORK/block$pass.odb" "$GRT.tmp"
mv "$GRT.tmp" "$GRT"
{
    echo "input $(sum "$PLAIN")"
    echo "output $(sum "$GRT")"
    echo "scripts $(scripts_sum | tr '\n' ' ')"
    echo "result $result, $(($(date +%s) - start)) s"
} >"$DONE"
echo "trunk: 5_1_grt.odb now holds the trunk as FIXED wires ($result)"
