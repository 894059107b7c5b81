#!/usr/bin/env bash
# Functional ECO on release 1.1's block (doc/plan.rst, "Functional ECO"). Each stage writes its
# database under PATCH and is redone when the content of one of its inputs or scripts changes:
# PATCH/STAGE.key holds their checksums.
#
# patch.sh START_RESULTS START_TRUNK FLOW_RESULTS PATCH THREADS, with ORFS_CMD the flow's make
set -uo pipefail
cd "$(dirname "$0")/.."

START=$1
START_TRUNK=$2
RESULTS=$3
PATCH=$4
THREADS=$5
LOGS=$PATCH/logs
OPENROAD="openroad -no_init -no_splash -exit"
mkdir -p "$PATCH" "$LOGS" "$PATCH/reports" "$PATCH/objects"

orfs() {
    eval "$ORFS_CMD" NUM_CORES="$THREADS" RESULTS_DIR="$PATCH" LOG_DIR="$LOGS" REPORTS_DIR="$PATCH/reports" \
        OBJECTS_DIR="$PATCH/objects" FC_TRUNK_NETS="$START_TRUNK/trunk_nets.txt" "$@"
}

# A stage runs unless its key file matches the checksums of its inputs and its outputs exist
key_of() { sha256sum "$@" | cut -d' ' -f1 | sha256sum | cut -d' ' -f1; }
stage() {
    local name=$1 inputs=$2 outputs=$3
    shift 3
    local key
    for file in $inputs; do
        [ -f "$file" ] || { echo "patch: $name has no input $file"; exit 1; }
    done
    key=$(key_of $inputs)
    if [ "$(cat "$PATCH/$name.key" 2>/dev/null)" = "$key" ] \
        && ls $outputs >/dev/null 2>&1; then
        echo "patch: $name up to date"
        return 0
    fi
    rm -f "$PATCH/$name.key"
    local begin=$(date +%s)
    "$@" || { echo "patch: $name failed (logs in $LOGS)"; exit 1; }
    for file in $outputs; do
        [ -f "$file" ] || { echo "patch: $name wrote no $file"; exit 1; }
    done
    echo "$key" > "$PATCH/$name.key"
    echo "patch: $name done in $(( $(date +%s) - begin )) s"
}

# GENERIC NETLISTS
# Both RTLs through the flow's synthesis up to ABC, for the comparison of functions
generic() {
    FC_RTLIL=$START/1_1_yosys_canonicalize.rtlil FC_OUTPUT=$PATCH/generic_old.v \
        orfs do-yosys SYNTH_SCRIPT=$PWD/flow/patch_generic.tcl LOG_DIR=$LOGS/generic_old > "$LOGS/generic_old.log" 2>&1 &&
    FC_RTLIL=$RESULTS/1_1_yosys_canonicalize.rtlil FC_OUTPUT=$PATCH/generic_new.v \
        orfs do-yosys SYNTH_SCRIPT=$PWD/flow/patch_generic.tcl LOG_DIR=$LOGS/generic_new > "$LOGS/generic_new.log" 2>&1
}
stage generic "flow/patch_generic.tcl $START/1_1_yosys_canonicalize.rtlil $RESULTS/1_1_yosys_canonicalize.rtlil" \
    "$PATCH/generic_old.v $PATCH/generic_new.v" generic

# CONES
cones() {
    cp "$START/6_final.sdc" "$PATCH/start.sdc" &&
    FC_START=$START/6_final.odb FC_OLD_GENERIC=$PATCH/generic_old.v FC_NEW_GENERIC=$PATCH/generic_new.v \
        FC_OLD_NETLIST=$START/1_2_yosys.v FC_NEW_NETLIST=$RESULTS/1_2_yosys.v FC_OUTPUT=$PATCH/patch_cones.odb \
        FC_REPORT=$PATCH/patch_report.txt FC_NETS=$PATCH/patch_nets.txt FC_CHANGES=$PATCH/patch_changes.txt \
        FC_SYNTH=$PATCH/patch_synth.v $OPENROAD -python flow/patch_cones.py > "$LOGS/patch_cones.log" 2>&1
}
stage cones "flow/patch_cones.py $START/6_final.odb $START/6_final.sdc $START/1_2_yosys.v $RESULTS/1_2_yosys.v \
    $PATCH/generic_old.v $PATCH/generic_new.v" "$PATCH/patch_cones.odb $PATCH/patch_nets.txt $PATCH/start.sdc \
    $PATCH/patch_synth.v" cones

# PLACEMENT
place() {
    orfs run RUN_SCRIPT=$PWD/flow/patch_place.tcl RUN_LOG_NAME_STEM=patch_place > "$LOGS/patch_place.out" 2>&1
}
stage place "flow/patch_place.tcl flow/padding.tcl flow/plan.tcl $PATCH/patch_cones.odb $PATCH/start.sdc" \
    "$PATCH/patch_place.odb" place

# ROUTE
# A detailed route that stops with DRT-1231 lists the nets of the pins it names, and the next
# attempt clears their wires too, in a session of its own (eco_route.tcl)
route() {
    rm -f "$PATCH/5_4_eco_clear.txt" "$PATCH/patch_route.odb" "$LOGS"/patch_route*.log "$LOGS"/patch_route*.out
    FC_PATCH_NETS=$PATCH/patch_nets.txt FC_ECO_LOG=$LOGS/patch_route.log \
        orfs run RUN_SCRIPT=$PWD/flow/patch_route.tcl RUN_LOG_NAME_STEM=patch_route > "$LOGS/patch_route.out" 2>&1 && return 0
    retry patch_route patch_grt.odb patch_route.odb
}
# retry STEM FROM TO: attempts 2 to 4 of a route from database FROM to TO, each in a session of
# its own, while the attempt before listed nets to clear
retry() {
    local stem=$1 from=$2 to=$3
    for attempt in 2 3 4; do
        [ -f "$PATCH/5_4_eco_clear.txt" ] || return 1
        FC_RETRY_FROM=$from FC_RETRY_TO=$to FC_ECO_LOG=$LOGS/${stem}_retry$attempt.log \
            orfs run RUN_SCRIPT=$PWD/flow/patch_route_retry.tcl RUN_LOG_NAME_STEM=${stem}_retry$attempt \
            > "$LOGS/${stem}_retry$attempt.out" 2>&1 && return 0
    done
    return 1
}
stage route "flow/patch_route.tcl flow/patch_route_retry.tcl flow/eco_route.tcl $PATCH/patch_place.odb $PATCH/patch_nets.txt \
    $START_TRUNK/trunk_nets.txt" "$PATCH/patch_route.odb" route

# TRUNK HELD, shape by shape against the trunk stage's wires, and no route past iteration 22
held() {
    for log in "$LOGS"/patch_route*.log; do
        if grep -qE 'Start (2[3-9]|[3-9][0-9])(st|nd|rd|th) [a-z ]*iteration' "$log"; then
            echo "patch: $log reached the near-marker passes (iteration 23 on)"
            return 1
        fi
    done
    FC_TRUNK=$START_TRUNK/trunk_nets.txt FC_PAIR="$START/5_1_grt.odb $PATCH/patch_route.odb" \
        $OPENROAD -python flow/trunk_compare.py > "$LOGS/patch_held.log" 2>&1
}
stage held "flow/trunk_compare.py $PATCH/patch_route.odb $START/5_1_grt.odb" "$LOGS/patch_held.log" held

# TIMING OF THE PATCH
timing() {
    rm -f "$PATCH/5_4_eco_clear.txt" "$PATCH/patch_final.odb" "$PATCH/patch_timing_grt.odb" "$PATCH/patch_timing_met" \
        "$PATCH"/patch_timing*_nets.txt "$PATCH/patch_timing_nets.txt" "$LOGS"/patch_timing*.log
    local input=patch_route.odb output
    for round in 1 2 3; do
        output=patch_timing$round.odb
        [ $round = 3 ] && output=patch_final.odb
        rm -f "$PATCH/5_4_eco_clear.txt" "$PATCH/patch_timing_grt.odb"
        FC_TIMING_IN=$input orfs run RUN_SCRIPT=$PWD/flow/patch_extract.tcl RUN_LOG_NAME_STEM=patch_extract$round \
            > "$LOGS/patch_extract$round.out" 2>&1 || return 1
        if ! FC_TIMING_IN=$input FC_TIMING_OUT=$output FC_TIMING_NETS=patch_timing${round}_nets.txt \
            FC_ECO_LOG=$LOGS/patch_timing$round.log \
            orfs run RUN_SCRIPT=$PWD/flow/patch_timing.tcl RUN_LOG_NAME_STEM=patch_timing$round \
            > "$LOGS/patch_timing$round.out" 2>&1; then
            [ -f "$PATCH/patch_timing_grt.odb" ] || return 1
            retry patch_timing$round patch_timing_grt.odb $output || return 1
        fi
        cat "$PATCH/patch_timing${round}_nets.txt" >> "$PATCH/patch_timing_nets.txt"
        if [ -f "$PATCH/patch_timing_met" ]; then
            [ "$output" = patch_final.odb ] || cp "$PATCH/$output" "$PATCH/patch_final.odb"
            break
        fi
        input=$output
    done
    echo "patch: timing took $round rounds"
    [ -f "$PATCH/patch_final.odb" ]
}
stage timing "flow/patch_extract.tcl flow/patch_timing.tcl flow/patch_route_retry.tcl flow/eco_route.tcl $PATCH/patch_route.odb" "$PATCH/patch_final.odb $PATCH/patch_timing_nets.txt" timing

# FINISH
# The patched block stands in for 5_route.odb, and the flow's last stage fills it, reports it and
# streams the GDS. The stages that the patch did not redo are the start's: its placed and
# global-routed databases and its trunk net list are linked where the project's checks look.
finish() {
    cat "$PATCH/patch_nets.txt" "$PATCH/patch_timing_nets.txt" | sort -u | sed '/^$/d' > "$PATCH/patch_nets_all.txt" &&
    cp "$PATCH/patch_final.odb" "$RESULTS/5_route.odb" &&
    cp "$PATCH/start.sdc" "$RESULTS/5_route.sdc" &&
    ln -sfn "$START/3_place.odb" "$RESULTS/3_place.odb" &&
    ln -sfn "$START/5_1_grt.odb" "$RESULTS/5_1_grt.odb" &&
    ln -sfn "$START/scan_chains_cts.txt" "$RESULTS/scan_chains_cts.txt" &&
    mkdir -p "$RESULTS/../../../../trunk" &&
    ln -sfn "$START_TRUNK/trunk_nets.txt" "$RESULTS/../../../../trunk/trunk_nets.txt" &&
    eval "$ORFS_CMD" NUM_CORES="$THREADS" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
        > "$LOGS/patch_finish.log" 2>&1
}
stage finish "$PATCH/patch_final.odb $PATCH/start.sdc $PATCH/patch_nets.txt $PATCH/patch_timing_nets.txt" "$RESULTS/6_final.odb $RESULTS/6_final.gds" finish

grep -E '^(changed endpoints|cells|nets)' "$PATCH/patch_report.txt" | sed 's/^/patch: /'
