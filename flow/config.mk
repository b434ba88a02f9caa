# Flow settings of Whinchat-SOPT

DESIGN_NAME = whinchat_sopt
PLATFORM = asap7
LANES = 3

# Constraints by mode
SDC_FILE = constraints/func.sdc
SHIFT_SDC_FILE = constraints/shift.sdc

# Floorplan
CORE_UTILIZATION = 54
CORE_ASPECT_RATIO = 1.2
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Clock
CLOCK_PORT = core_clk
CLOCK_PERIOD = 1000
