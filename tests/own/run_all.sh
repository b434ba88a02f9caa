#!/usr/bin/env bash
# Own sign-off checks

set -u
cd "$(dirname "$0")/../.."

logs=${OWN_BUILD:-/var/cache/whinchat/own}/run_all
mkdir -p "$logs"
checks=(scan_shift.sh fourstate.sh clock_tree.sh slvt_share.tcl outline.tcl loop_latency.sh)
passed=0
failed=0
summary=()

# Run every check, also after a failure, and count a missing one as failed
for check in "${checks[@]}"; do
    name=${check%.*}
    echo "== $name"
    start=$SECONDS

    # Run each check in its own tool
    # Tcl checks run in OpenROAD, whose banner and messages stay in the log.
    if [ ! -f "tests/own/$check" ]; then
        echo "tests/own/$check is missing" | tee "$logs/$name.log"
        status=127
    elif [ "${check##*.}" = tcl ]; then
        openroad -exit -no_init "tests/own/$check" > "$logs/$name.log" 2>&1
        status=$?
        grep -E "^$name|rror" "$logs/$name.log"
    else
        bash "tests/own/$check" 2>&1 | tee "$logs/$name.log"
        status=${PIPESTATUS[0]}
    fi

    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("$(printf '%-14s PASS  %4d s' "$name" $((SECONDS - start)))")
    else
        failed=$((failed + 1))
        summary+=("$(printf '%-14s FAIL  %4d s  exit %d, log %s' "$name" $((SECONDS - start)) $status "$logs/$name.log")")
    fi
done

# Summarize
echo "== summary"
printf '%s\n' "${summary[@]}"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
