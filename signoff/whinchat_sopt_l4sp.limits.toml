# Whinchat-SOPT four-lane block with spare cells, sign-off limits, from the block implementation specification
# Every limit of the low-power four-lane block holds: its power goal and whole workload, the four-lane outline and throughput
include = "signoff/whinchat_sopt_l4lp.limits.toml"
