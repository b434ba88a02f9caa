# Routing

set corners {slow fast}
source flow/setup.tcl
read_db $build/scan_hold.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Route signals on M2 to M7 and the clock from M4 up
# M8 and M9 carry only the grid. A quarter of every layer is kept back for the detailed router.
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
# The route must end without overflow, so congestion stops the stage here.
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# Repair design rules on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# Repair the trees of the test controls
# Case analysis holds scan_en and test_mode constant in both modes, so repair sees their slew only
# while it is lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair timing on the global routes
set setup_margin [setting_or SETUP_REPAIR_MARGIN ""]
repair_timing -setup {*}[expr {$setup_margin eq "" ? "" : [list -setup_margin $setup_margin]}]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement

# Check antennas on the global routes
# The kit's LEF has no antenna rules, so this is expected to find nothing.
set antenna_count [check_antennas]
if {$antenna_count > 0} {
    repair_antennas -ratio_margin 20
    check_placement
}

# Fill every row
# Fillers go in before detailed routing so that the router sees the final rows.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas

# Save before any extraction
write_db $build/route.odb
write_def $build/route.def

# Report routed timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
