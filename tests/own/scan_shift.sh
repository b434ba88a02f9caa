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
chained=0
for chain in 0 1 2 3 4 5 6 7; do
    flops=$(sed -n "s/^Chain $chain: \([0-9]*\) flops.*/\1/p" "$stitch_log" | tail -1)
    [ -n "$flops" ] || fail "no length of chain $chain in $stitch_log"
    lengths+=("+length$chain=$flops")
    chained=$((chained + flops))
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

# Watch the clock pin of every flop in the netlist
# The testbench counts the rising edges at each pin through a hierarchical reference to the cell's CLK port.
awk -v high="1'b1" -v count=0 '
    function quoted(text,   result, position, character) {
        for (position = 1; position <= length(text); position++) {
            character = substr(text, position, 1)
            result = result (character == "\\" || character == "\"" ? "\\" : "") character
        }
        return result
    }
    $1 ~ /^(SDFH|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ {
        escaped = substr($2, 1, 1) == "\\"
        pins[count] = "scan_shift_tb.dut." $2 (escaped ? " .CLK" : ".CLK")
        names[count++] = quoted(escaped ? substr($2, 2) : $2)
    }
    END {
        print "// Clock edges at each flop of the netlist"
        print ""
        print "module scan_shift_clocks;"
        print ""
        printf "  localparam int FLOPS = %d;\n", count
        print "  int    edges [FLOPS];"
        print "  string names [FLOPS];"
        print ""
        print "  initial begin"
        for (flop = 0; flop < count; flop++) printf "    names[%d] = \"%s\";\n", flop, names[flop]
        print "  end"
        print ""
        for (flop = 0; flop < count; flop++) {
            printf "  always @(posedge %s) if (%s === %s && $time > 0) edges[%d]++;\n", pins[flop], pins[flop], high, flop
        }
        print ""
        print "endmodule"
    }' "$netlist" > "$work/clocks.sv"
watched=$(sed -n 's/^  localparam int FLOPS = \([0-9]*\);/\1/p' "$work/clocks.sv")
[ "${watched:-0}" -ge "$chained" ] || fail "found ${watched:-no} flops in the netlist, fewer than the $chained on the chains"
echo "watching the clock pins of $watched flops"

# Simulate from X
echo "simulating, log in $work/sim.log"
"${simulator[@]}" --top scan_shift_tb \
    "$work"/models/*.v tests/models/fakeregfile_128x64.v "$netlist" "$work/clocks.sv" tests/own/scan_shift_tb.sv \
    "${lengths[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E '^(shifting|chain [0-9]|spare flops|other flops|no clock edge)' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
    grep -E 'SCAN SHIFT FAIL|rror' "$work/sim.log" | head -5
    fail "simulation exit $status"
fi
echo "scan_shift PASS"
