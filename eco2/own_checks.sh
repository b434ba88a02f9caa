#!/usr/bin/env bash
# Own checks of release 2.3

set -u
cd "$(dirname "$0")/.."
project=$PWD
copy=${ECO2:-build/whinchat_sopt_eco2}
release=${L4SP:-build/whinchat_sopt_l4sp}
layout=build/whinchat_sopt
logs=$project/$copy/$layout/own
mkdir -p "$logs"

# Check the inputs
[ -n "${LAYOUT:-}" ] || { echo "release 2.3 own checks: LAYOUT is not set, run through make eco2-own-checks"; exit 1; }
for file in "$copy/$layout/final.odb" "$release/$layout/final.odb"; do
    [ -f "$file" ] || { echo "release 2.3 own checks: missing $file"; exit 1; }
done
read -r -a layout_command <<< "$LAYOUT"

# Run release 2.2's checks in the level's copy: clock tree, scan shift, four-state simulation, outline, SLVT
# share, loop latency, gate assertions and the spare check
echo "== release 2.2 checks on $copy"
L4SP=$copy bash l4sp/own_checks.sh
status=$?

# Count the setup endpoints below the 45 ps reserve on both layouts, with the same timer and extraction
# Both sessions run in release 2.2's copy, so the flow settings and the extraction rules are the same.
echo "== reserve"
counts=()
for name in l4sp eco2; do
    database=$project/$release/$layout/final.odb
    [ $name = eco2 ] && database=$project/$copy/$layout/final.odb
    echo "reserve: $database"
    (cd "$project/$release" && RESERVE_ODB=$database RESERVE_OUT=$logs/reserve_$name.txt \
        "${layout_command[@]}" "$project/eco2/reserve_count.tcl") > "$logs/reserve_$name.log" 2>&1 \
        || { tail -5 "$logs/reserve_$name.log"; echo "reserve: FAIL the count on $name stopped"; }
    grep -E '^(Reserve|Worst)' "$logs/reserve_$name.log"
    counts+=("$(sed -n 's/^Reserve: \([0-9]*\) setup endpoints.*/\1/p' "$logs/reserve_$name.log")")
done
reserve=0
if [ -z "${counts[0]}" ] || [ -z "${counts[1]}" ]; then
    echo "reserve: FAIL no count in a log"
    reserve=1
elif [ "${counts[1]}" -gt "${counts[0]}" ]; then
    echo "reserve: FAIL ${counts[1]} endpoints below 45 ps on release 2.3's layout, ${counts[0]} on release 2.2's"
    reserve=1
else
    echo "reserve: PASS ${counts[1]} endpoints below 45 ps on release 2.3's layout, ${counts[0]} on release 2.2's"
fi

[ $status -eq 0 ] && [ $reserve -eq 0 ]
