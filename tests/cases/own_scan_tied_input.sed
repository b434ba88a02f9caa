# Scan chain with a tied input
# Ties the first flop of chain 3 to 0 in place of scan_in[3], so the chain must fail.
s/\.SI(scan_in\[3\])/.SI(1'b0)/
