#!/usr/bin/env bash
# Benches at four and five lanes

set -u
cd "$(dirname "$0")/../.."

work=${LANES_BUILD:-build/lanes}
lane_counts=${LANE_COUNTS:-4 5}
bad_case=tests/cases/lanes_out_digit.sed

# Runs of the sign-off bench that were seen to pass at four and five lanes
runs=(workload latency core_reset ring_reset registers step long_delay angles odd_delay windows core_copy)

# Read the sign-off bench's files from design.json
read -r top sources < <(python3 -c "
import json
design = json.load(open('design.json'))
bench = design['bench']
print(bench['top'], ' '.join(design['files'] + bench['files']))") || { echo "lanes: design.json unreadable"; exit 1; }
[ -n "$sources" ] || { echo "lanes: no sources in design.json"; exit 1; }

# Write the vector sets and build the bench of one lane count
# The C++ is compiled without optimization, which builds four times faster, and every run still takes seconds.
# Each lane count takes two cores, one for its vector sets and one for its build.
prepare() {
    local lanes=$1 folder=$work/$1
    rm -rf "$folder" && mkdir -p "$folder"
    python3 model/vectors.py --lanes "$lanes" --out "$folder/cases" > "$folder/vectors.log" 2>&1 \
        || { tail -5 "$folder/vectors.log"; echo "lanes $lanes: vector sets failed"; return 1; } &
    local vectors=$!
    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 1 -Irtl --top-module "$top" \
        +define+TB_LANES="$lanes" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Mdir "$folder/obj" tests/models/*.v $sources > "$folder/build.log" 2>&1 \
        || { tail -5 "$folder/build.log"; echo "lanes $lanes: bench build failed"; wait $vectors; return 1; }
    wait $vectors || return 1
    echo "lanes $lanes: vector sets written and bench built"
}

# Run one bench run, which passes on exit 0 with BENCH PASS and no BENCH FAIL
run_bench() {
    local lanes=$1 name=$2 cases=$3 log=$4
    shift 4
    "$work/$lanes/obj/V$top" "$@" +cases="$cases" +period_ns=1 > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    grep -q '^BENCH FAIL' "$log" && verdict="BENCH FAIL"
    echo "lanes $lanes: $name exit $status, ${verdict:-no verdict}"
    [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]
}

echo "lanes: building at $lane_counts lanes in $work"
pids=()
for lanes in $lane_counts; do
    prepare "$lanes" &
    pids+=($!)
done
failed=0
passed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
done
[ $failed -eq 0 ] || { echo "lanes: $passed passed, $failed failed"; exit 1; }

for lanes in $lane_counts; do
    folder=$work/$lanes

    # Run the bench against this lane count's sets
    for name in "${runs[@]}"; do
        if run_bench "$lanes" "$name" "$folder/cases" "$folder/$name.log" +test="$name"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done

    # Check that the build has the lane count asked for
    shown=$(sed -n 's/^FIGURE lanes //p' "$folder/workload.log" 2>/dev/null)
    if [ "$shown" = "$lanes" ]; then
        echo "lanes $lanes: workload shows FIGURE lanes $shown"
        passed=$((passed + 1))
    else
        echo "lanes $lanes: workload shows FIGURE lanes ${shown:-missing}"
        failed=$((failed + 1))
    fi

    # Change one expected output digit, which the workload run must catch
    mkdir -p "$folder/bad"
    cp "$folder"/cases/workload_* "$folder/bad/"
    sed -f "$bad_case" "$folder/cases/workload_out.hex" > "$folder/bad/workload_out.hex"
    if cmp -s "$folder/cases/workload_out.hex" "$folder/bad/workload_out.hex"; then
        echo "lanes $lanes: $bad_case changed nothing"
        failed=$((failed + 1))
    elif run_bench "$lanes" "bad workload" "$folder/bad" "$folder/bad.log" +test=workload; then
        echo "lanes $lanes: $bad_case was not caught"
        failed=$((failed + 1))
    elif grep -m 1 '^MISMATCH workload line 2000 ' "$folder/bad.log"; then
        echo "lanes $lanes: $bad_case caught"
        passed=$((passed + 1))
    else
        echo "lanes $lanes: $bad_case failed the run without the changed line's mismatch"
        failed=$((failed + 1))
    fi
done

echo "lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
