# Hold repair in scan shift

set corners {slow fast}
source flow/setup.tcl
read_db $build/cts.odb
keep_spares
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair the scan paths
# Only the shift constraints time the paths into the SI pins. The chain heads take scan_in with no delay
# against the mean clock arrival, so they need hold buffers that the functional repair never adds.
# This stage has a session of its own, because the two modes' constraints can't be swapped within one.
report_worst_slack -min
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Save
write_db $build/scan_hold.odb
write_def $build/scan_hold.def

# Report shift timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
