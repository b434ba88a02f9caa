#!/usr/bin/env bash
# Own checks of the low-power four-lane block

set -u
cd "$(dirname "$0")/.."
copy=${L4LP:-build/whinchat_sopt_l4lp}

# Run the derivative's checks in the level's copy, with the tree held to the plan's design targets
echo "== derivative checks on $copy"
INSERTION_LIMIT=300 SKEW_LIMIT=60 L4=$copy bash l4/own_checks.sh
status=$?

# Run the bench with every gate assertion, and show that a bad gate fails it
echo "== gate assertions"
bash l4lp/gate_assertions.sh "$copy" > "$copy/build/whinchat_sopt/own/gate_assertions.log" 2>&1
gates=$?
tail -20 "$copy/build/whinchat_sopt/own/gate_assertions.log"
[ $gates -eq 0 ] && echo "gate_assertions PASS" || echo "gate_assertions FAIL, exit $gates"

[ $status -eq 0 ] && [ $gates -eq 0 ]
