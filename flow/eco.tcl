# Timing ECO on the routed layout

set corners {slow fast}
source flow/setup.tcl
read_db $build/route.odb
keep_spares
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-M7

# Time the routed layout
# The routing stage's extraction is read back, because an extraction in this session would change the
# wires before they are saved.
read_spef $build/route.spef
proc worst {side} {
    with_output_to_variable text { report_worst_slack $side }
    regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
    return $slack
}
set setup_slack [worst -max]
set hold_slack [worst -min]
puts "Routed slack: setup $setup_slack ps, hold $hold_slack ps"

# Repair what is left, and route the changed nets again
# The fillers are taken out so that new and resized cells can be legalized, and put back before routing.
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 5
    detailed_placement
    global_route -end_incremental
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    check_placement
    detailed_route -output_drc $build/eco_drc.rpt
} else {
    puts "No repair needed"
}

# Save the final layout
# With power recovery in the flow settings, the recovery stage saves the final layout from this one.
set saved [expr {[setting_or POWER_RECOVERY 0] ? "eco" : "final"}]
write_db $build/$saved.odb
write_def $build/$saved.def
write_verilog $build/$saved.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Report the final timing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
