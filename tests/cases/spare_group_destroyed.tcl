# Bad spares: the group nearest the middle of the core destroyed

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Find the group whose NAND2 is nearest the middle
set nearest ""
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_nand2_a$} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} { set best $distance; set nearest $group }
}
if {$nearest eq ""} { error "no spare group in the layout" }

# Lift the dont_touch of its cells and tie nets, then destroy them
set count 0
foreach net [$block getNets] {
    if {[string match ${nearest}_low_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {![string match ${nearest}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr count
}
foreach net [$block getNets] {
    if {[string match ${nearest}_low_* [$net getName]]} { odb::dbNet_destroy $net }
}
puts [format "case: destroyed %s, %d cells, %.1f um from the middle" $nearest $count [expr {$best / 1000.0}]]
