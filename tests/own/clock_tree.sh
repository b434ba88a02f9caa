#!/usr/bin/env bash
# Clock insertion and skew check

set -euo pipefail
cd "$(dirname "$0")/../.."

# Measure the tree after it is built and on the final layout, then show that tightened limits fail
echo "clock tree: insertion delay and skew from the clock pins to every flop and SRAM"
make --no-print-directory check-clock
