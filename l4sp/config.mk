
# Spare cells of release 2.2
# These lines follow release 2.1's settings in the level's copy, so everything else is release 2.1's.

# Spare groups after global placement
# Rows of groups 11 um apart, groups 22 um apart in a row, every other row offset by half of that, which puts
# every point of the lattice within 11 um of wire from a grid point. Extra groups cover what the lattice leaves
# along the core's edges and under the SRAM row. The lattice stands 7 um east and 8.5 um north of the core's
# corner, where it needs the fewest extra groups (24 of 88, against 27 of 99 with no offset and up to 42 in a
# search over offsets 2 um apart).
SPARE_CELLS = 1
SPARE_ROW_PITCH = 11
SPARE_GROUP_PITCH = 22
SPARE_REACH = 11
SPARE_LATTICE_OFFSET = 7 8.5
SPARE_TIE_LOADS = 9

# Power recovery keeps the ECO reserve
# No cell changes on a path whose setup slack would fall below 45 ps at the slow corner, the cost of one spare
# gate and its wire in a metal-only change.
RECOVERY_RESERVE = 45
