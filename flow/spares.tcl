# Spare cells

source flow/setup.tcl
read_db $build/scan_stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report each region's density as placed globally, then drop the regions
# The legalizer keeps a cell of no unit outside every region, and the spares belong to none.
foreach region [$block getRegions] {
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
foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# Describe a group
# Three rows of cells around the grid point, each about 2.5 um long. The ties follow the order of the
# inputs, nine inputs each, and stand in the row of most of their loads.
set group_rows {
    {flop_a SDFHx1 xor2 XOR2xp5 nand2_a NAND2xp5 nor2_a NOR2xp33 tie_a TIELOx1}
    {buf BUFx4 and2 AND2x2 or2 OR2x2 tie_b TIELOx1 aoi22 AOI22xp5 oai22 OAI22xp5 tie_c TIELOx1 inv_a INVx2 inv_b INVx2 hold HB1xp67}
    {flop_b SDFHx1 xnor2 XNOR2xp5 nand2_b NAND2xp5 nor2_b NOR2xp33 tie_d TIELOx1}
}
set ties {tie_a tie_b tie_c tie_d}
set tie_loads [setting SPARE_TIE_LOADS]
set group_width 0
foreach cells $group_rows {
    set width 0
    foreach {role cell} $cells { set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]}] }
    set group_width [expr {max($group_width, $width)}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the grid points
# The points come from a script of their own, which lays the staggered lattice over the rows and adds
# groups where the lattice leaves a row point beyond the reach.
set layout_file $build/spares_layout.txt
set file [open $layout_file w]
set core [$block getCoreArea]
puts $file [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file [format "row %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
set grid_file $build/spares_grid.txt
puts [exec python3 flow/spare_grid.py $layout_file $grid_file \
    --row-pitch [setting SPARE_ROW_PITCH] --group-pitch [setting SPARE_GROUP_PITCH] --reach [setting SPARE_REACH] \
    --offset {*}[setting SPARE_LATTICE_OFFSET] \
    --half-width [expr {$group_width / 2.0 / $dbu + 0.3}] --half-height [expr {1.5 * $row_height / double($dbu)}]]

# Find the row under a point
proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    error "no row at [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}

# Create the groups at their grid points
# Each cell starts at its place in the group, on the sites of its row, and the legalizer then moves it
# to the nearest free sites.
set file [open $grid_file]
set points [split [string trim [read $file]] \n]
close $file
set intended [dict create]
set groups {}
set number 0
foreach point $points {
    lassign $point centre_x centre_y kind
    set group [format "spare_g%03d" $number]
    incr number
    lappend groups [list $group $centre_x $centre_y $kind]
    set centre_x [expr {round($centre_x * $dbu)}]
    set centre_y [expr {round($centre_y * $dbu)}]
    set middle [row_at $centre_x $centre_y]
    set middle_y [[$middle getBBox] yMin]
    set inputs {}
    set tie_insts [dict create]
    foreach cells $group_rows offset {-1 0 1} {
        set y [expr {$middle_y + $offset * $row_height}]
        set row [row_at $centre_x $y]
        set site [[$row getSite] getWidth]
        set width 0
        foreach {role cell} $cells { set width [expr {$width + [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]}] }
        set x [expr {[[$row getBBox] xMin] + round(($centre_x - $width / 2 - [[$row getBBox] xMin]) / double($site)) * $site}]
        foreach {role cell} $cells {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            set inst [odb::dbInst_create $block $master ${group}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set intended [$inst getName] [list $x $y]
            set x [expr {$x + [$master getWidth]}]
            if {$role in $ties} {
                dict set tie_insts $role $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }

    # Tie every input low, the flops' clock pins included, nine inputs a tie
    if {[llength $inputs] > [llength $ties] * $tie_loads} { error "$group has [llength $inputs] inputs for [llength $ties] ties" }
    foreach tie $ties {
        set net [odb::dbNet_create $block ${group}_low_[string range $tie 4 end]]
        [[dict get $tie_insts $tie] findITerm L] connect $net
        foreach iterm [lrange $inputs 0 [expr {$tie_loads - 1}]] { $iterm connect $net }
        set inputs [lrange $inputs $tie_loads end]
    }
}
global_connect

# Legalize the spares with the design's cells, and fix them
detailed_placement
check_placement
set moved 0.0
set spares 0
set file [open $build/spares.txt w]
puts $file "# group instance master x_um y_um orient"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    incr spares
    lassign [$inst getLocation] x y
    lassign [dict get $intended $name] x0 y0
    set moved [expr {max($moved, (abs($x - $x0) + abs($y - $y0)) / double($dbu))}]
    $inst setPlacementStatus FIRM
    if {![string match *_flop_* $name]} { $inst setDoNotTouch 1 }
    regexp {^(spare_g\d+)_} $name -> group
    puts $file [format "%s %s %s %.3f %.3f %s" $group $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $file
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
set file [open $build/spares_groups.txt w]
foreach group $groups { puts $file [format "%s %.3f %.3f %s" {*}$group] }
close $file

# Report the count, area and legalization
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set lattice [llength [lsearch -all -index 3 $groups lattice]]
puts [format "Spares: %d groups (%d on the lattice, %d extra), %d cells, %.1f um2, %.2f%% of the cell area" \
    [llength $groups] $lattice [expr {[llength $groups] - $lattice}] $spares $spare_area [expr {100 * $spare_area / $cell_area}]]
puts [format "Spares moved by legalization: at most %.2f um" $moved]

# Save
write_db $build/spares.odb
write_def $build/spares.def
write_verilog $build/spares.v
