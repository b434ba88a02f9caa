
# Power measures of the low-power four-lane block
# These lines follow the derivative's settings in the level's copy, so the outline, regions, layers and clock
# are the derivative's. Each setting below switches on one measure of the shared scripts, whose defaults
# reproduce the earlier levels.

# Synthesis
# The paths that have slack are mapped for area, at high effort.
SYNTH_GOAL = area
SYNTH_EFFORT = high

# Clock tree
# The tree is built of BUFx4 and BUFx8 only, from a BUFx4 root, and its leaves may aim at a slew of 70 ps at
# the slow corner, about 50 ps at the typical corner against the limit of 60 ps. This takes out one level and
# the large leaf buffers, whose own power was most of the tree's, and keeps insertion within 300 ps.
CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
CTS_ROOT_BUF = BUFx4_ASAP7_75t_SL
CTS_MAX_SLEW = 70

# Power recovery after the timing ECO
POWER_RECOVERY = 1
RECOVERY_SETUP_LIMIT = 10
