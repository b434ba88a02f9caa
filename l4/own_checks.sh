#!/usr/bin/env bash
# Own checks of the four-lane derivative

set -u
cd "$(dirname "$0")/.."
project=$PWD
copy=${L4:-build/whinchat_sopt_l4}
layout=build/whinchat_sopt
logs=$project/$copy/$layout/own
mkdir -p "$logs"

fail_setup() {
    echo "l4 own checks: $*"
    echo "checks: 0 passed, 1 failed"
    exit 1
}

# Check the inputs
# The layout command comes from the make include, as the release's checks take theirs.
[ -n "${LAYOUT:-}" ] || fail_setup "LAYOUT is not set, run through make l4-own-checks"
[ -n "${SIMULATOR:-}" ] || fail_setup "SIMULATOR is not set, run through make l4-own-checks"
for file in "$copy/design.json" "$copy/runs/loop_latency.txt" "$copy/flow/config.mk" "$copy/$layout/final.odb" \
        "$copy/$layout/final.def" "$copy/$layout/final.v" "$copy/$layout/scan_stitch.log" "$copy/$layout/floorplan.log"; do
    [ -f "$file" ] || fail_setup "missing $file"
done
read -r -a layout_command <<< "$LAYOUT"

# Run each check in the copy, where build/whinchat_sopt is the derivative's layout
run_check() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    (cd "$copy" && OWN_BUILD=$logs "$@") > "$logs/$name.log" 2>&1
    local status=$?
    grep -E "^$name|^(pass|FAIL) |^Clock report|^chain|^RTL from|rror" "$logs/$name.log" | head -24
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("$(printf '%-14s PASS  %4d s' "$name" $((SECONDS - start)))")
    else
        failed=$((failed + 1))
        summary+=("$(printf '%-14s FAIL  %4d s  exit %d, log %s' "$name" $((SECONDS - start)) $status "$logs/$name.log")")
    fi
}
passed=0
failed=0
summary=()

# Shift every chain of the routed netlist
run_check scan_shift bash tests/own/scan_shift.sh $layout/final.v

# Simulate the four-lane RTL from X after reset
run_check fourstate bash tests/own/fourstate.sh --rtl rtl

# Measure insertion delay and skew to every flop and SRAM, after the tree and on the routed layout
for stage in cts final; do
    run_check clock_$stage env CLOCK_STAGE=$stage "${layout_command[@]}" flow/clock_report.tcl
done

# Show that the clock report still fails on tightened limits
clock_cases() {
    local case
    for case in tests/cases/clock_*.tcl; do
        CLOCK_STAGE=final CLOCK_CASE=$case "${layout_command[@]}" flow/clock_report.tcl > "$OWN_BUILD/clock_case.log" 2>&1
        grep -q '^Clock report: FAIL' "$OWN_BUILD/clock_case.log" || { echo "clock_cases: $case was not caught"; return 1; }
        echo "clock_cases: $case caught"
    done
}
export -f clock_cases
export layout_command_text="$LAYOUT"
run_check clock_cases bash -c 'read -r -a layout_command <<< "$layout_command_text"; clock_cases'

# Count the SLVT share and check the outline and utilization of the routed layout
run_check slvt_share env DEF=$layout/final.def openroad -exit -no_init tests/own/slvt_share.tcl
run_check outline env DEF=$layout/final.def openroad -exit -no_init tests/own/outline.tcl

# Measure the loop latency with the patched testbench at four lanes
run_check loop_latency bash tests/own/loop_latency.sh

# Summarize
echo "== summary"
printf '%s\n' "${summary[@]}"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
