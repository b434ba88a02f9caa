#!/usr/bin/env bash
# Spare check of the spare-cell level

set -u
cd "$(dirname "$0")/.."
project=$PWD
copy=$(realpath -m "${L4SP:-build/whinchat_sopt_l4sp}")
odb=$(realpath -m "${1:-${SPARE_ODB:-$copy/build/whinchat_sopt/final.odb}}")
lists=$(dirname "$odb")
logs=$(realpath -m "${SPARE_LOGS:-$lists/own}")

# Expected failure of each bad case
declare -A expected=(
    [spare_cell_destroyed]=missing
    [spare_cell_resized]=resized
    [spare_cell_moved]=moved
    [spare_output_used]=outputs
    [spare_input_untied]=ties
    [spare_flop_on_chain]=scan
    [spare_group_destroyed]=reach
)

fail_setup() {
    echo "spare check: $*"
    echo "Spare check: FAIL (setup)"
    exit 1
}

# Check the inputs
# The layout command comes from the make include unless the caller gives one.
layout_text=${LAYOUT:-$(sed -n 's/^LAYOUT *= *//p' tools/tools.mk)}
[ -n "$layout_text" ] || fail_setup "no layout command in LAYOUT or tools/tools.mk"
read -r -a layout_command <<< "$layout_text"
[ -f "$copy/flow/setup.tcl" ] || fail_setup "missing $copy/flow/setup.tcl"
mkdir -p "$logs" || fail_setup "can't make $logs"

# Dump the spares with a case applied and judge the dump
run_check() {
    local name=$1 case=$2
    rm -f "$logs/$name.dump" "$logs/$name.faults"
    (cd "$copy" && SPARE_ODB=$odb SPARE_DUMP=$logs/$name.dump SPARE_CASE=$case \
        "${layout_command[@]}" "$project/l4sp/spare_check.tcl") > "$logs/$name.dump.log" 2>&1
    local status=$?
    grep -E '^(spare dump|case):' "$logs/$name.dump.log"
    if [ $status -ne 0 ]; then
        grep -m 2 -E '^(Error|\[ERROR)' "$logs/$name.dump.log"
        echo "spare dump: FAIL exit $status, log $logs/$name.dump.log"
    fi
    python3 l4sp/spare_check.py --dump "$logs/$name.dump" --spares "$lists/spares.txt" \
        --groups "$lists/spares_groups.txt" --faults "$logs/$name.faults"
    local verdict=$?
    [ $status -eq 0 ] && [ $verdict -eq 0 ]
}

# Check the layout as it is
echo "== spare check of $odb"
run_check spare_check "" 2>&1 | tee "$logs/spare_check.log"
layout_status=${PIPESTATUS[0]}

# Show that each bad case fails with its own step
# A case counts as caught only by a fault that the layout as it is does not have.
caught=0
cases=0
for case in tests/cases/spare_*.tcl; do
    [ -f "$case" ] || continue
    name=$(basename "$case" .tcl)
    cases=$((cases + 1))
    step=${expected[$name]:-}
    echo "== $name"
    run_check "$name" "$project/$case" > "$logs/$name.log" 2>&1
    status=$?
    grep -E '^(case|spare dump):|^Error|^\[ERROR' "$logs/$name.log"
    touch "$logs/spare_check.faults" "$logs/$name.faults"
    new=$(grep -vxF -f "$logs/spare_check.faults" "$logs/$name.faults" | grep "^FAIL $step:")
    if [ -z "$step" ]; then
        echo "$name: FAIL no expected step for this case"
    elif [ $status -ne 0 ] && [ -n "$new" ] && grep -q '^Spare check: FAIL' "$logs/$name.log"; then
        head -1 <<< "$new" | cut -c 1-200
        echo "$name: caught by step $step"
        caught=$((caught + 1))
    else
        grep -E '^(FAIL|Spare check)' "$logs/$name.log" | head -5
        echo "$name: FAIL not caught by step $step, log $logs/$name.log"
    fi
done

# Summarize
echo "== summary"
[ $layout_status -eq 0 ] && echo "layout: PASS" || echo "layout: FAIL, log $logs/spare_check.log"
echo "bad cases: $caught of $cases caught"
[ $layout_status -eq 0 ] && [ $cases -gt 0 ] && [ $caught -eq $cases ]
