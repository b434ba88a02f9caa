# Detailed placement and placed timing

source flow/setup.tcl
read_db $build/[expr {[setting_or SPARE_CELLS 0] ? "spares" : "scan_stitch"}].odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Report each region's density as placed globally
foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area [expr {[$box dx] * double([$box dy]) / 1e6}]
    set cells 0.0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / 1e6}]
        }
    }
    puts [format "Region %-18s density %5.1f%% (%.0f of %.0f um2)" [$region getName] [expr {100 * $cells / $area}] $cells $area]
}

# Drop the unit regions
# They have served global placement. The legalizer keeps every cell of no unit outside all regions,
# so repair and clock tree buffers would otherwise be moved far from their loads.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# Buffer every port
# buffer_ports skips the ports that case analysis holds constant (the test controls, and scan_out behind
# its gate), so these get a buffer each by hand, kept from later repair.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port [get_ports {scan_en test_mode scan_out*}] {
    set name [string trim [regsub -all {\W+} [get_full_name $port] _] _]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $port] \
        -buffer_name ${name}_port -net_name ${name}_port]
    set_dont_touch $buffer
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Save
write_db $build/place_detail.odb
write_def $build/place_detail.def

# Report placed timing at the slow corner
# Clocks are still ideal here, with 30 ps of setup uncertainty and 5% derates from the constraints.
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
report_design_area

# Count the SLVT share
set total 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr fast }
}
puts [format "SLVT share %.1f%% (%d of %d instances)" [expr {100.0 * $fast / $total}] $fast $total]
