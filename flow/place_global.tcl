# Global placement

source flow/setup.tcl
read_db $build/pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Place the cells
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# Save
write_db $build/place_global.odb
write_def $build/place_global.def
