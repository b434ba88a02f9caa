#!/usr/bin/env bash
# Four-state simulation after reset

set -u
cd "$(dirname "$0")/../.."

plusargs=()
rtl_dir=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --case)
            [ -f "$2" ] || { echo "fourstate: missing $2"; echo "fourstate FAIL"; exit 1; }
            read -r -a plusargs < <(grep -v '^#' "$2")
            echo "stimulus from $2: ${plusargs[*]}"
            shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        *) echo "fourstate: unknown option $1"; echo "fourstate FAIL"; exit 1 ;;
    esac
done
work=${OWN_BUILD:-/var/cache/whinchat/own}/fourstate

fail() {
    echo "fourstate: $*"
    echo "fourstate FAIL"
    exit 1
}

# Collect the RTL in the order of design.json
# The simulator's command and options come from the tool include, which exports SIMULATOR.
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set, see tools/tools.mk"
read -r -a simulator <<< "$SIMULATOR"
[ -f design.json ] || fail "missing design.json"
files=()
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    file=$rtl_dir/${file#rtl/}
    [ -f "$file" ] || fail "missing $file"
    files+=("$file")
done
lanes=$(sed -n 's/.*parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl_dir/whinchat_sopt.sv" | head -1)
[ -n "$lanes" ] || fail "no LANES default in $rtl_dir/whinchat_sopt.sv"
mkdir -p "$work"
echo "RTL from $rtl_dir, LANES $lanes"

# Simulate in four states from X
echo "simulating, log in $work/sim.log"
"${simulator[@]}" --top fourstate_tb -G LANES="$lanes" -I "$rtl_dir" \
    tests/models/*.v "${files[@]}" tests/own/fourstate_tb.sv "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^(core|ring|unknown)' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^FOURSTATE PASS' "$work/sim.log"; then
    grep -E 'rror' "$work/sim.log" | head -5
    fail "simulation exit $status"
fi
echo "fourstate PASS"
