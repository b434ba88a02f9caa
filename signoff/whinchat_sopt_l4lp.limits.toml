# Whinchat-SOPT low-power four-lane block sign-off limits, from the block implementation specification
# Every limit of the four-lane block holds, with its outline and throughput
include = "signoff/whinchat_sopt_l4.limits.toml"

# Power of the sustained workload over its whole run, in the functional mode at the typical corner
[power]
mode = "func"
corner = "TT"

# Release 2.0 measured 37.35 mW on this workload; the target is 3.35 mW lower
[[goal]]
figure = "power_mw"
max = 34.0

# The whole workload run, as long as release 2.0's
[[goal]]
figure = "workload_ns"
min = 8860
max = 8860
