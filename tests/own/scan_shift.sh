#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/../.."

case_script=""
if [ "${1:-}" = "--case" ]; then
    case_script=$2
    shift 2
fi
netlist=${1:-build/whinchat_sopt/scan_stitch.v}
stitch_log=${STITCH_LOG:-build/whinchat_sopt/scan_stitch.log}
work=${OWN_BUILD:-/var/cache/whinchat/own}/scan_shift
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "scan_shift: $*"
    echo "scan_shift FAIL"
    exit 1
}

# Check the inputs
# The simulator's command and options come from the tool include, which exports SIMULATOR.
[ -n "${SIMULATOR:-}" ] || fail "SIMULATOR is not set, see tools/tools.mk"
read -r -a simulator <<< "$SIMULATOR"
for file in "$netlist" "$stitch_log" tests/models/fakeregfile_128x64.v ${case_script:+"$case_script"}; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
echo "netlist $netlist"

# Take the chain lengths from the stitch report
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    flops=$(sed -n "s/^Chain $chain: \([0-9]*\) flops.*/\1/p" "$stitch_log" | tail -1)
    [ -n "$flops" ] || fail "no length of chain $chain in $stitch_log"
    lengths+=("+length$chain=$flops")
done
echo "chain lengths ${lengths[*]//+length/}"

# Copy the kit's cell models for the LVT and SLVT cells
# The kit ships RVT models only, so each copy takes the other suffix. The primitives are guarded by defines.
rm -rf "$work/models"
mkdir -p "$work/models"
for file in "$kit_models"/asap7sc7p5t_*_RVT_TT_*.v "$kit_models/empty.v"; do
    name=$(basename "$file" .v)
    cp "$file" "$work/models/$name.R.v"
    for flavor in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$work/models/$name.$flavor.v"
    done
done

# Apply a bad case to a copy of the netlist
if [ -n "$case_script" ]; then
    sed -f "$case_script" "$netlist" > "$work/netlist.v"
    cmp -s "$netlist" "$work/netlist.v" && fail "$case_script changed nothing in the netlist"
    echo "applied $case_script"
    netlist=$work/netlist.v
fi

# Simulate from X
echo "simulating, log in $work/sim.log"
"${simulator[@]}" --top scan_shift_tb \
    "$work"/models/*.v tests/models/fakeregfile_128x64.v "$netlist" tests/own/scan_shift_tb.sv \
    "${lengths[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^(shifting|chain [0-9])' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    grep -E 'SCAN SHIFT FAIL|rror' "$work/sim.log" | head -5
    fail "simulation exit $status"
fi
echo "scan_shift PASS"
