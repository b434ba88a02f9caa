#!/usr/bin/env bash
# Gate assertions of the conversion pipeline

set -u
here=$(cd "$(dirname "$0")" && pwd)
cases=("$here"/cases/*.patch)

fail() {
    echo "gate_assertions: $*"
    echo "gate_assertions FAIL"
    exit 1
}

# Check the tools and the copy
[ $# -eq 1 ] || fail "usage: gate_assertions.sh COPY_ROOT"
[ -d "$1" ] || fail "missing copy $1"
copy=$(cd "$1" && pwd)
for tool in verilator python3 patch; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -e "${cases[0]}" ] || fail "no bad cases in $here/cases"
for file in "$copy/design.json" "$copy/rtl/jones_convert.sv" "$copy/tests/models" "$copy/cases"; do
    [ -e "$file" ] || fail "missing $file"
done
work=${GATE_BUILD:-$copy/build/whinchat_sopt/own/gate_assertions}
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
echo "copy $copy, work in $work"

# Read the bench from design.json, one run a line
python3 - "$copy/design.json" > "$work/bench.txt" <<'EOF' || fail "design.json unreadable"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"], bench["timescale"], " ".join(f"+define+{k}={v}" for k, v in bench["defines"].items()))
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
for plusargs in bench["plusargs"]:
    print(plusargs)
EOF
read -r top timescale defines < <(sed -n 1p "$work/bench.txt")
read -r -a design_files < <(sed -n 2p "$work/bench.txt")
read -r -a bench_files < <(sed -n 3p "$work/bench.txt")
mapfile -t runs < <(sed -n '4,$p' "$work/bench.txt")
[ ${#runs[@]} -gt 0 ] || fail "no bench runs in design.json"

# Build the bench on one RTL folder
# Assertions are switched on explicitly, because Verilator 5.032 leaves them out by default.
# The C++ is compiled without optimization, which builds several times faster.
build() {
    local rtl=$1 obj=$2
    echo "building the bench on $rtl"
    (cd "$copy" && verilator --binary --timing --assert -Wno-fatal --timescale "$timescale" -j 4 -I"$rtl" \
        --top-module "$top" $defines -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$obj" \
        tests/models/*.v "${design_files[@]/#rtl\//$rtl/}" "${bench_files[@]}") > "$obj.log" 2>&1 \
        || { grep -m 20 -E '(error|Error|Killed|No space)' "$obj.log"; tail -5 "$obj.log"; df -h "$obj" | tail -1
             fail "bench build on $rtl failed"; }
}

# Run one bench run, with the copy's vector sets and the clock period last
run() {
    local obj=$1 log=$2
    shift 2
    local plusargs=()
    for word in "$@"; do
        case $word in
            +cases=*) plusargs+=("+cases=$copy/cases") ;;
            *) plusargs+=("$word") ;;
        esac
    done
    (cd "$copy" && "$obj/V$top" "${plusargs[@]}" +period_ns=1) > "$log" 2>&1
}

# Run every run on the patched RTL
build "$copy/rtl" "$work/good"
failed=0
for line in "${runs[@]}"; do
    read -r -a words <<< "$line"
    name=${words[0]#+test=}
    run "$work/good" "$work/good_$name.log" "${words[@]}"
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/good_$name.log" | tail -1)
    asserts=$(grep -c 'Assertion failed' "$work/good_$name.log")
    echo "$name: exit $status, ${verdict:-no verdict}, $asserts failed assertions"
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$asserts" -ne 0 ] \
        || grep -q '^BENCH FAIL' "$work/good_$name.log"; then
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed on the patched RTL"

# Break each gate of the bad cases and run the workload, which must stop on the assertion that the case names
workload=$(printf '%s\n' "${runs[@]}" | grep -m 1 -- '+test=workload ') || fail "no workload run in design.json"
read -r -a words <<< "$workload"
for bad_case in "${cases[@]}"; do
    name=$(basename "$bad_case" .patch)
    expected=$(sed -n 's/^# Assertion: //p' "$bad_case")
    [ -n "$expected" ] || fail "$bad_case names no assertion"
    rm -rf "$work/$name" && mkdir -p "$work/$name" && cp -r "$copy/rtl" "$work/$name/rtl"
    patch -p1 --forward --no-backup-if-mismatch -d "$work/$name" < "$bad_case" > "$work/${name}_patch.log" 2>&1 \
        || { cat "$work/${name}_patch.log"; fail "$bad_case does not apply to the copy"; }
    build "$work/$name/rtl" "$work/${name}_obj"
    run "$work/${name}_obj" "$work/${name}_workload.log" "${words[@]}"
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/${name}_workload.log" | tail -1)
    echo "workload with $name: exit $status, ${verdict:-no verdict}"
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
        fail "the bad gate of $name passed the workload"
    fi
    grep -m 1 "Assertion failed in .*$expected" "$work/${name}_workload.log" \
        || fail "the workload with $name failed without the assertion $expected"
done

echo "gate_assertions: ${#runs[@]} runs passed, ${#cases[@]} bad gates failed on their assertions"
echo "gate_assertions PASS"
