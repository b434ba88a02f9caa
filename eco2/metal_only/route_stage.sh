#!/usr/bin/env bash
# Routing stage of the changed nets

set -u
for name in ECO_RELEASE_DEF ECO_EDITED_ODB ECO_EDITED_DEF ECO_CHANGED_NETS ECO_OUT LAYOUT; do
    [ -n "${!name:-}" ] || { echo "FAIL: $name is not set"; exit 1; }
done
for file in "$ECO_RELEASE_DEF" "$ECO_EDITED_ODB" "$ECO_EDITED_DEF" "$ECO_CHANGED_NETS" flow/setup.tcl; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
scripts=$(cd "$(dirname "$0")" && pwd)
out=$ECO_OUT
mkdir -p "$out"
read -r -a layout <<< "$LAYOUT"
stage_start=$SECONDS

# Run one step, show its lines of interest and stop on a failure
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "^(held|wrote|try|layers|net |spliced|nets|router|listed|marked|pass|FAIL|[0-9]+ changed nets|extended)" "$out/$name.log" \
        | grep -v "^wrote.*sha256" | cut -c 1-160
    echo "$name: exit $status after $((SECONDS - start)) s"
    if [ $status -ne 0 ]; then
        tail -5 "$out/$name.log"
        echo "FAIL: $name"
        exit 1
    fi
}

# Hold every other net, route the changed ones and splice them back
step hold python3 "$scripts/hold_nets.py" "$ECO_EDITED_DEF" "$ECO_CHANGED_NETS" "$out/scratch.def" \
    --release "$ECO_RELEASE_DEF" --extended "$out/extended_nets.txt"
step route env ECO_SCRATCH_DEF="$out/scratch.def" ECO_CHANGED_NETS="$ECO_CHANGED_NETS" ECO_OUT="$out" \
    ECO_EXTENDED_NETS="$out/extended_nets.txt" \
    "${layout[@]}" "$scripts/route_changed.tcl"
step splice python3 "$scripts/splice_nets.py" splice "$ECO_EDITED_DEF" "$out/routed_scratch.def" \
    "$ECO_CHANGED_NETS" "$out/final.def"
step check_def python3 "$scripts/splice_nets.py" check "$ECO_EDITED_DEF" "$out/final.def" "$ECO_CHANGED_NETS" \
    --summary "$out/route_summary.txt" --release "$ECO_RELEASE_DEF"

# Write the database with the edited one's marks and check what it reads back as
step marks env ECO_EDITED_ODB="$ECO_EDITED_ODB" ECO_OUT="$out" "${layout[@]}" "$scripts/dont_touch_list.tcl"
step database env ECO_FINAL_DEF="$out/final.def" ECO_OUT="$out" "${layout[@]}" "$scripts/write_final.tcl"
step check_database python3 "$scripts/splice_nets.py" check "$ECO_EDITED_DEF" "$out/final_readback.def" \
    "$ECO_CHANGED_NETS" --summary "$out/route_summary.txt" --release "$ECO_RELEASE_DEF"
echo "pass: $out/final.odb and $out/final.def after $((SECONDS - stage_start)) s"
