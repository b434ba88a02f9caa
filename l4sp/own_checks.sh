#!/usr/bin/env bash
# Own checks of the four-lane block with spare cells

set -u
cd "$(dirname "$0")/.."
copy=${L4SP:-build/whinchat_sopt_l4sp}

# Run the low-power block's checks in the level's copy
echo "== low-power block checks on $copy"
L4LP=$copy bash l4lp/own_checks.sh
status=$?

# Check the spare groups on the final layout, and show that each bad layout fails
echo "== spare check"
L4SP=$copy bash l4sp/spare_check.sh
spares=$?
[ $spares -eq 0 ] && echo "spare_check PASS" || echo "spare_check FAIL, exit $spares"

[ $status -eq 0 ] && [ $spares -eq 0 ]
