
# Release 2.3
# These lines follow release 2.2's settings in the level's copy, so everything else is release 2.2's.

# Pins of release 2.2
# The block takes release 2.2's place in the chip, so each pin goes where release 2.2 has it.
PIN_FILE = runs/pins.txt

# Setup repair up to the ECO reserve
# A new layout of the same design lands with about 140 setup endpoints below the 45 ps that a metal-only change
# needs, where release 2.2 has 56, so the repairs after the tree and on the global routes aim at 45 ps.
SETUP_REPAIR_MARGIN = 45
