# Flow settings of Whinchat-SOPT

DESIGN_NAME = whinchat_sopt
PLATFORM = asap7
LANES = 3

# Constraints by mode
SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

# Floorplan
# The outline was fixed at RTL freeze, from 54% utilization of the scanned netlist at 1.2:1.
DIE_AREA = 0 0 144.396 120.690
CORE_AREA = 1.080 1.080 143.316 119.610

# Unit regions, lower left and upper right in um
# The lowest rotator band shares its height with the ring interface in the south-east corner.
REGION_LANE2 = 1.080 1.080 110.648 9.561
REGION_RING_INTERFACE = 110.648 1.080 143.316 9.561
REGION_LANE1 = 1.080 9.561 143.316 16.030
REGION_LANE0 = 1.080 16.030 143.316 22.548
REGION_JONES_CONVERT = 1.080 22.548 31.703 76.921
REGION_KALMAN_TRACKER = 31.703 22.548 143.316 76.921
REGION_STOKES_CORRELATOR = 62.200 76.031 143.316 119.610

# Routing layers
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Clock
CLOCK_PORT = core_clk
CLOCK_PERIOD = 1000
