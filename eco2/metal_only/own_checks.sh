#!/usr/bin/env bash
# Own checks of ECO 2

set -u
cd "$(dirname "$0")/.."
project=$PWD
copy=${ECO2:-build/whinchat_sopt_eco2}
release=${L4SP:-build/whinchat_sopt_l4sp}
previous=${L4LP:-build/whinchat_sopt_l4lp}
layout=build/whinchat_sopt
logs=$project/$copy/$layout/own
mkdir -p "$logs"

fail_setup() {
    echo "eco2 own checks: $*"
    echo "checks: 0 passed, 1 failed"
    exit 1
}

# Check the inputs
# The layout command comes from the make include, as the release's checks take theirs.
[ -n "${LAYOUT:-}" ] || fail_setup "LAYOUT is not set, run through make eco2-own-checks"
[ -n "${SIMULATOR:-}" ] || fail_setup "SIMULATOR is not set, run through make eco2-own-checks"
command -v klayout > /dev/null || fail_setup "missing tool klayout"
for file in "$copy/design.json" "$copy/runs/loop_latency.txt" "$copy/flow/config.mk" "$copy/$layout/final.odb" \
        "$copy/$layout/final.def" "$copy/$layout/final.v" "$copy/$layout/final.gds" "$copy/$layout/edit.log" \
        "$copy/$layout/limit_drop_table.txt" "$release/$layout/final.odb" "$release/$layout/final.gds" \
        "$release/$layout/floorplan.log" "$release/$layout/spares.txt" "$previous/$layout/final.gds"; do
    [ -f "$file" ] || fail_setup "missing $file"
done
[ "$copy/$layout/final.gds" -nt "$copy/$layout/final.def" ] || fail_setup "$copy/$layout/final.gds is older than final.def, run make eco2-gds"
read -r -a layout_command <<< "$LAYOUT"
table=$layout/limit_drop_table.txt

# Fingerprint the ECO's layout, which a new routing run would replace while the checks read it
fingerprint() {
    (cd "$copy/$layout" && sha256sum final.odb final.def final.v final.gds limit_drop_table.txt edit.log)
}
fingerprint > "$logs/inputs.sha256"

# Start both mask lists in the background
# Each reads two GDS files on one thread for about nine minutes, so they run beside the other checks. Release
# 2.1's GDS against release 2.2's differs in the base layers and must fail.
echo "== mask lists started in the background"
mask_start=$SECONDS
klayout -zz -r eco2/mask_list.py -rd before="$release/$layout/final.gds" -rd after="$copy/$layout/final.gds" \
    > "$logs/mask_list.log" 2>&1 &
mask_pid=$!
klayout -zz -r eco2/mask_list.py -rd before="$previous/$layout/final.gds" -rd after="$release/$layout/final.gds" \
    > "$logs/mask_list_case.log" 2>&1 &
mask_case_pid=$!
trap 'kill $mask_pid $mask_case_pid 2> /dev/null; exit 1' INT TERM

# Record a check's verdict and time for the summary
passed=0
failed=0
summary=()
record() {
    local name=$1 start=$2 status=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("$(printf '%-16s PASS  %4d s' "$name" $((SECONDS - start)))")
    else
        failed=$((failed + 1))
        summary+=("$(printf '%-16s FAIL  %4d s  exit %d, log %s' "$name" $((SECONDS - start)) "$status" "$logs/$name.log")")
    fi
}

# Run each check in the ECO's copy, where build/whinchat_sopt is the ECO's layout
run_check() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    (cd "$copy" && OWN_BUILD=$logs "$@") > "$logs/$name.log" 2>&1
    local status=$?
    grep -E "^$name|^(pass|FAIL) |^FAIL|^Clock (report|sinks)|^Shift hold|^Reserve|^spare flops|^chain|^RTL from|^(inventory|reach|layout|bad cases):|caught|rror" \
        "$logs/$name.log" | cut -c 1-220 | head -40
    record "$name" "$start" "$status"
}

# Shift every chain of the routed netlist at the lengths that the edit traced
run_check scan_shift env STITCH_LOG=$layout/edit.log bash tests/own/scan_shift.sh $layout/final.v

# Simulate the patched RTL from X after reset
run_check fourstate bash tests/own/fourstate.sh --rtl rtl

# Measure insertion delay and skew to every flop and SRAM of the ECO's layout, with the three new flops as sinks
# The new flops leave the spare flops without a clock, which release 2.2's spare list counts, less those used.
clock_tree() {
    INSERTION_LIMIT=300 SKEW_LIMIT=60 CLOCK_STAGE=final "${layout_command[@]}" flow/clock_report.tcl \
        > "$OWN_BUILD/clock_report.log" 2>&1
    local status=$?
    cat "$OWN_BUILD/clock_report.log"
    grep -q '^Clock report: PASS' "$OWN_BUILD/clock_report.log" || status=1
    local spares used unclocked
    spares=$(grep -cE '^\S+ spare_g[0-9]+_flop_[ab] ' "$project/$release/$layout/spares.txt")
    used=$(awk '$1 == "use" && $4 ~ /^SDFH/' "$table" | wc -l)
    unclocked=$(sed -n 's/^spare flops without a clock: \([0-9]*\) .*/\1/p' "$OWN_BUILD/clock_report.log")
    if [ "${unclocked:-none}" = $((spares - used)) ] && [ "$unclocked" -eq 173 ]; then
        echo "clock_tree: $unclocked spare flops without a clock, $spares in release 2.2 less $used used"
    else
        echo "clock_tree: FAIL ${unclocked:-no count of} spare flops without a clock, expected 173 ($spares less $used used)"
        status=1
    fi
    "${layout_command[@]}" "$project/eco2/clock_sinks.tcl" > "$OWN_BUILD/clock_sinks.log" 2>&1 || status=1
    cat "$OWN_BUILD/clock_sinks.log"
    grep -q '^Clock sinks: PASS' "$OWN_BUILD/clock_sinks.log" || status=1
    return $status
}
run_check clock_tree clock_tree

# Show that the clock report still fails on tightened limits, and the sink check on a flop without a clock
clock_cases() {
    local case
    for case in tests/cases/clock_*.tcl; do
        CLOCK_STAGE=final CLOCK_CASE=$case "${layout_command[@]}" flow/clock_report.tcl > "$OWN_BUILD/clock_case.log" 2>&1
        grep -q '^Clock report: FAIL' "$OWN_BUILD/clock_case.log" || { echo "clock_cases: $case was not caught"; return 1; }
        echo "clock_cases: $case caught"
    done
    case=$project/tests/cases/spare_table_idle_flop.sed
    sed -f "$case" "$table" > "$OWN_BUILD/idle_flop_table.txt"
    SINKS_TABLE=$OWN_BUILD/idle_flop_table.txt "${layout_command[@]}" "$project/eco2/clock_sinks.tcl" \
        > "$OWN_BUILD/clock_sinks_case.log" 2>&1 && { echo "clock_cases: $case was not caught"; return 1; }
    grep '^FAIL held_bit .* sink of no clock' "$OWN_BUILD/clock_sinks_case.log" \
        || { echo "clock_cases: $case failed without naming the held bit's flop"; tail -3 "$OWN_BUILD/clock_sinks_case.log"; return 1; }
    echo "clock_cases: $case caught"
}
run_check clock_cases clock_cases

# Count the SLVT share and check the outline of the ECO's layout against release 2.2's floorplan
run_check slvt_share env DEF=$layout/final.def openroad -exit -no_init tests/own/slvt_share.tcl
run_check outline env DEF=$layout/final.def FLOORPLAN_LOG=$project/$release/$layout/floorplan.log \
    openroad -exit -no_init tests/own/outline.tcl

# Measure the loop latency with the patched testbench, against the record in the copy
run_check loop_latency bash tests/own/loop_latency.sh

# Run the bench with every gate assertion on the patched RTL, and show that a bad gate fails it
run_check gate_assertions env GATE_BUILD=$logs/gate_assertions bash "$project/l4lp/gate_assertions.sh" .

# Check the spares against the edit's table and release 2.2's layout, and show that each bad table fails
run_check spare_check env L4SP="$project/$release" SPARE_ODB="$project/$copy/$layout/final.odb" \
    SPARE_TABLE="$project/$copy/$table" SPARE_LOGS="$logs/spare" LAYOUT="$LAYOUT" bash "$project/l4sp/spare_check.sh"

# Count the setup endpoints below the 45 ps reserve on both layouts, with the same timer and extraction
# The session runs in release 2.2's copy for both, as make eco2-reserve runs it.
reserve() {
    local counts=() name
    for name in l4sp eco2; do
        local database=$project/$release/$layout/final.odb
        [ $name = eco2 ] && database=$project/$copy/$layout/final.odb
        echo "reserve: $database"
        (cd "$project/$release" && RESERVE_ODB=$database RESERVE_OUT=$OWN_BUILD/reserve_$name.txt \
            "${layout_command[@]}" "$project/eco2/reserve_count.tcl") > "$OWN_BUILD/reserve_$name.log" 2>&1 \
            || { tail -5 "$OWN_BUILD/reserve_$name.log"; echo "reserve: FAIL the count on $name stopped"; return 1; }
        grep -E '^(Reserve|Worst|New path)' "$OWN_BUILD/reserve_$name.log"
        counts+=("$(sed -n 's/^Reserve: \([0-9]*\) setup endpoints.*/\1/p' "$OWN_BUILD/reserve_$name.log")")
    done
    [ -n "${counts[0]}" ] && [ -n "${counts[1]}" ] || { echo "reserve: FAIL no count in a log"; return 1; }
    if [ "${counts[1]}" -gt "${counts[0]}" ]; then
        echo "reserve: FAIL ${counts[1]} endpoints below 45 ps on the ECO's layout, ${counts[0]} on release 2.2's"
        return 1
    fi
    echo "reserve: ${counts[1]} endpoints below 45 ps on the ECO's layout, ${counts[0]} on release 2.2's"
}
run_check reserve reserve

# Time hold in shift mode at the fast corner on the links into and out of each new flop
run_check shift_hold env HOLD_ODB=$layout/final.odb HOLD_TABLE=$table "${layout_command[@]}" "$project/eco2/shift_hold.tcl"

# Show that the shift hold check fails on a flop off the chains and on a margin that no link meets
shift_hold_cases() {
    local case=$project/tests/cases/spare_table_idle_flop.sed
    sed -f "$case" "$table" > "$OWN_BUILD/idle_flop_table.txt"
    HOLD_ODB=$layout/final.odb HOLD_TABLE=$OWN_BUILD/idle_flop_table.txt "${layout_command[@]}" \
        "$project/eco2/shift_hold.tcl" > "$OWN_BUILD/shift_hold_case.log" 2>&1 && { echo "shift_hold_cases: $case was not caught"; return 1; }
    grep '^FAIL held_bit into: no path' "$OWN_BUILD/shift_hold_case.log" \
        || { echo "shift_hold_cases: $case failed without the missing path"; tail -3 "$OWN_BUILD/shift_hold_case.log"; return 1; }
    echo "shift_hold_cases: $case caught"
    HOLD_MARGIN=1000 HOLD_ODB=$layout/final.odb HOLD_TABLE=$table "${layout_command[@]}" \
        "$project/eco2/shift_hold.tcl" > "$OWN_BUILD/shift_hold_margin.log" 2>&1 && { echo "shift_hold_cases: a 1000 ps margin was met"; return 1; }
    grep -c '^FAIL .* hold .*(limit 1000.0)' "$OWN_BUILD/shift_hold_margin.log" | grep -qx 6 \
        || { echo "shift_hold_cases: a 1000 ps margin did not fail all six links"; tail -3 "$OWN_BUILD/shift_hold_margin.log"; return 1; }
    echo "shift_hold_cases: a 1000 ps margin caught on all six links"
}
run_check shift_hold_cases shift_hold_cases

# Wait for the mask lists and judge them
# The ECO's list must pass with the changed layers listed, and release 2.1's must fail on a layer outside the metal.
echo "== mask_list"
wait $mask_pid
mask_status=$?
wait $mask_case_pid
mask_case_status=$?
(
    echo "release 2.2 against the ECO: exit $mask_status"
    grep -E '^read |^ +[0-9]+/[0-9]+ .* yes |^[0-9]+ of [0-9]+ layers|^(pass|FAIL)' "$logs/mask_list.log"
    echo "release 2.1 against release 2.2: exit $mask_case_status"
    grep -E '^[0-9]+ of [0-9]+ layers|^(pass|FAIL)' "$logs/mask_list_case.log"
    status=0
    [ $mask_status -eq 0 ] && grep -q '^pass: only M1 to M7 and V1 to V6 changed' "$logs/mask_list.log" \
        || { echo "mask_list: FAIL the ECO's GDS differs outside M1 to M7 and V1 to V6, or the list stopped"; status=1; }
    if [ $mask_case_status -eq 1 ] && grep -q '^FAIL: .* changed outside M1 to M7' "$logs/mask_list_case.log"; then
        echo "mask_list: release 2.1's GDS caught"
    else
        echo "mask_list: FAIL release 2.1's GDS against release 2.2's was not caught on a layer"
        status=1
    fi
    exit $status
) > "$logs/mask_list_check.log" 2>&1
mask_check=$?
cat "$logs/mask_list_check.log"
record mask_list "$mask_start" $mask_check

# Fail the run if the layout changed under it
if ! fingerprint | cmp -s - "$logs/inputs.sha256"; then
    echo "== inputs: FAIL the ECO's layout changed while the checks ran, so their results mix two layouts"
    failed=$((failed + 1))
    summary+=("$(printf '%-16s FAIL  the layout changed during the run' inputs)")
fi

# Summarize
echo "== summary"
printf '%s\n' "${summary[@]}"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
