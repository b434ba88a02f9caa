# Floorplan

source flow/setup.tcl
read_verilog $build/synth.v
link_design $top
read_sdc constraints/func.sdc

# Sum the area as scanned
# Each plain flop is counted at the area of its scan twin, which it becomes after this stage.
set db_block [ord::get_db_block]
set scan_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[regsub {^DFFHQNx(\d)} [$master getName] {SDFHx\1} twin]} {
        set area [expr {[[[ord::get_db] findMaster $twin] getWidth] * [$master getHeight] / 1e6}]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set scan_area [expr {$scan_area + $area}]
        set unit [unit_of [$inst getName]]
        dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    }
}
puts [format "Cell area as scanned %.1f um2, macros %.1f um2" $scan_area $macro_area]

# Take the outline from the flow settings
# The outline is fixed, so the utilization is measured against it and not used to size the core.
lassign [setting DIE_AREA] die_left die_bottom die_right die_top
lassign [setting CORE_AREA] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
puts [format "Utilization %.1f%% of the core, as scanned" [expr {100 * $utilization}]]
initialize_floorplan -site $site \
    -die_area [list $die_left $die_bottom $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers
set row 0.27
set site_width 0.054

# Place the SRAMs along the north edge
# Their pins are all on the west edge of the macro. Pairs face each other, MY then R0,
# so that the two pairs share one channel each and the outer edges carry no pins.
set macros [lmap pair [lsort -dictionary -index 0 [lmap inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [$inst getName] $inst
}]] { lindex $pair 1 }]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1000.0}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1000.0}]
set x $core_left
set y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set pair_pitch 10.8
set index 0
foreach inst $macros {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    # Start each pair a whole number of 10.8 um from the first, the common pitch of the M5 tracks (0.048)
    # and the core's M5 straps (5.4). Pairs then meet the tracks and straps alike, because other offsets
    # left the router hundreds of spacing faults at the M4 pins of one macro.
    if {$index % 2 == 0} {
        set x [expr {$core_left + ceil(($x - $core_left) / $pair_pitch - 1e-6) * $pair_pitch}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] at $x $y $orient"
    set x [expr {$x + $macro_width + ($index % 2 == 0 ? $channel : 2 * $site_width * 10)}]
    incr index
}
set macro_row_right [expr {$x - 20 * $site_width}]

# Keep the channels and the gaps free of cells
# A hard blockage covers the whole SRAM row, channels included, down to a row below the macros.
set blockage_bottom [expr {$y - 2 * $row}]
set dbu [$db_block getDbUnitsPerMicron]
odb::dbBlockage_create $db_block [expr {round($core_left * $dbu)}] [expr {round($blockage_bottom * $dbu)}] \
    [expr {round($macro_row_right * $dbu)}] [expr {round($core_top * $dbu)}]

# Cut the rows under the SRAM row
# No cell may sit in the row or its channels, and rows left there would carry no taps,
# which the tap rule counts against the block. Each row that reaches into the blocked
# corner keeps only its part east of it.
set cut 0
set row_left [expr {round($macro_row_right * $dbu)}]
foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($blockage_bottom * $dbu) || [$box xMin] >= $row_left} continue
    set site [$row getSite]
    set site_width_dbu [$site getWidth]
    set first [expr {int(ceil(double($row_left - [$box xMin]) / $site_width_dbu))}]
    set count [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    set y0 [$box yMin]
    set x0 [expr {[$box xMin] + $first * $site_width_dbu}]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $db_block $name $site $x0 $y0 $orient HORIZONTAL $count $site_width_dbu
    }
    incr cut
}
puts "Cut $cut rows under the SRAM row"

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Take the unit regions from the flow settings
# Lane 0 is the top band and the ring interface takes the south-east corner of the lowest band.
# The conversion sits west and the tracker east, under the correlator in the north-east corner.
set lanes [llength [lsearch -all -glob [dict keys $unit_area] lane*]]
set bands [dict create]
foreach name [lsearch -all -inline -glob [dict keys $flow_settings] REGION_*] {
    dict set bands [string tolower [string range $name 7 end]] [setting $name]
}
set planned_lanes [llength [lsearch -all -glob [dict keys $bands] lane*]]
if {$lanes != $planned_lanes} { error "the netlist has $lanes rotator lanes and the flow settings plan $planned_lanes" }
set ring_left [lindex [dict get $bands ring_interface] 0]

# Make the regions
# Each unit's cells are held inside its box, and other cells may still use the room left.
dict for {unit box} $bands {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set region [odb::dbRegion_create $db_block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $unit]
    set members 0
    foreach inst [$db_block getInsts] {
        if {[unit_of [$inst getName]] eq $unit} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Region %-18s %7.2f %7.2f %7.2f %7.2f  %6d cells  density %.1f%%" $unit {*}$box $members \
        [expr {100.0 * [dict get $unit_area $unit] / (([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]))}]]
}

# Pins of the west and east edges
# Each lane's samples enter and leave at the height of its band. The valid bits go with lane 0.
set eq_bottom [expr {$core_bottom + 2.0 * $core_height / 3.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [dict get $bands lane$lane] x0 y0 x1 y1
    set inputs [lmap bit [lsort -integer [lmap n [lsearch -all -inline -regexp [lmap t [$db_block getBTerms] {$t getName}] {^in_data}] {regsub {.*\[(\d+)\]} $n {\1}}]] {
        if {$bit / 28 != $lane} continue
        set _ "in_data\[$bit\]"
    }]
    set outputs [lmap bit [lsort -integer [lmap n [lsearch -all -inline -regexp [lmap t [$db_block getBTerms] {$t getName}] {^out_data}] {regsub {.*\[(\d+)\]} $n {\1}}]] {
        if {$bit / 32 != $lane} continue
        set _ "out_data\[$bit\]"
    }]
    if {$lane == 0} {
        lappend inputs in_valid
        lappend outputs out_valid
    }
    set out_top [expr {min($y1, $eq_bottom)}]
    set_io_pin_constraint -pin_names $inputs -region [format "left:%.3f-%.3f" $y0 $y1]
    set_io_pin_constraint -pin_names $outputs -region [format "right:%.3f-%.3f" $y0 $out_top]
}
set_io_pin_constraint -pin_names [concat [lmap bit [lsort -integer [lmap n [lsearch -all -inline -regexp [lmap t [$db_block getBTerms] {$t getName}] {^eq_data}] {regsub {.*\[(\d+)\]} $n {\1}}]] { set _ "eq_data\[$bit\]" }] eq_valid] \
    -region [format "right:%.3f-%.3f" $eq_bottom $core_top]

# Pins of the south edge
# The core clock and reset enter at the south-west corner, where the clock spine ends.
set_io_pin_constraint -pin_names {core_clk core_rst_n} -region [format "bottom:%.3f-%.3f" $core_left [expr {$core_left + 3}]]
set ring_pins [list ring_clk ring_rst_n ring_in_frame ring_out_frame]
foreach bit {0 1 2 3 4 5 6 7} { lappend ring_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" }
set_io_pin_constraint -pin_names $ring_pins -region [format "bottom:%.3f-%.3f" $ring_left $core_right]
set test_pins [list scan_en test_mode]
foreach bit {0 1 2 3 4 5 6 7} { lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set_io_pin_constraint -pin_names $test_pins -region [format "bottom:%.3f-%.3f" [expr {$ring_left - 30}] $ring_left]
set pin_file [setting_or PIN_FILE ""]
if {$pin_file eq ""} {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks
} else {
    # Place each pin as the listed layout has it
    # A level that takes an earlier release's place in the chip keeps that release's pins exactly.
    set placed 0
    set units ""
    set file [open $pin_file]
    foreach line [split [read $file] "\n"] {
        regexp {units of (\d+) a micron} $line -> units
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        if {$units ne [$db_block getDbUnitsPerMicron]} { error "$pin_file gives no units or others than the database's" }
        lassign $line name layer x0 y0 x1 y1
        set term [$db_block findBTerm $name]
        if {$term eq "NULL"} { error "pin $name of $pin_file is not a port of the design" }
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus PLACED
        incr placed
    }
    close $file
    set ports [llength [lsearch -all -inline -not -regexp [lmap term [$db_block getBTerms] {$term getName}] {^(VDD|VSS)$}]]
    if {$placed != $ports} { error "$placed pins placed from $pin_file, the design has $ports signal ports" }
    puts "Pins: $placed placed from $pin_file"
}

# Save the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
