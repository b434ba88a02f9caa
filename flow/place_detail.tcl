# Detailed placement and placed timing

source flow/setup.tcl
read_db $build/scan_stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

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

# Report each region's density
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

# Count the SLVT share
set total 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr fast }
}
puts [format "SLVT share %.1f%% (%d of %d instances)" [expr {100.0 * $fast / $total}] $fast $total]
