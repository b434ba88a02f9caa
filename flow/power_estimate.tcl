# Power estimate of a saved stage

set corners typical
source flow/setup.tcl
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
if {![info exists ::env(POWER_ACTIVITY)]} { error "POWER_ACTIVITY must name the activity file of a sign-off power run" }
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} { error "no activity file $activity_file" }
puts "Power estimate of $stage at the typical corner, with the workload activity of $activity_file"

# Load the stage with its wires
read_db $build/$stage.odb
if {$stage ni {floorplan scan_swap pdn place_global scan_stitch place_detail}} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $build/$stage.spef] || $stage in {route final eco}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# Read the activity of every pin
# The file is read as data: each line sets the density (transitions per second) and the duty of one pin or port,
# named with dots through the hierarchy and before the pin.
set activity [dict create]
set file [open $activity_file]
while {[gets $file line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} continue
    regsub -all {\\(.)} $name {\1} name
    dict set activity $name [list $density $duty]
}
close $file
puts "read the activity of [dict size $activity] pins and ports"

# Apply it to the ports and pins that still exist
# Densities are given per second and set per picosecond, the timer's unit here.
proc activity_name {object} { string map {\\ {} / .} [get_full_name $object] }
set annotated [dict create]
set ports 0
foreach port [get_ports *] {
    set name [activity_name $port]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    dict set annotated $name [list $density $duty]
    incr ports
}
set pins 0
set missing 0
set pin_objects [dict create]
foreach pin [get_pins -hierarchical *] {
    set name [activity_name $pin]
    dict set pin_objects $name $pin
    if {![dict exists $activity $name]} { incr missing; continue }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    dict set annotated $name [list $density $duty]
    incr pins
}
set skipped [expr {[dict size $activity] - $pins - $ports}]
puts "applied to $ports ports and $pins pins; $skipped names of the file are gone, $missing pins have none"

# Carry the activity through new buffers and inverters
# Clock tree, hold and repair buffers that the file does not name take the activity of what drives them,
# pass after pass, so that a rebuilt tree is priced by the gated clocks behind it.
set block [ord::get_db_block]
proc iterm_name {iterm} { string map {\\ {}} "[[$iterm getInst] getName].[[$iterm getMTerm] getName]" }
proc driver_name {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [iterm_name $iterm] } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    return ""
}
set carried 0
for {set pass 0} {$pass < 40} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} continue
        set input_name [iterm_name $input]
        set output_name [iterm_name $output]
        if {![dict exists $annotated $input_name]} {
            set source [driver_name [$input getNet]]
            if {$source eq "" || ![dict exists $annotated $source]} continue
            dict set annotated $input_name [dict get $annotated $source]
        }
        if {[dict exists $annotated $output_name]} continue
        lassign [dict get $annotated $input_name] density duty
        if {[string match INV* $master]} { set duty [expr {1.0 - $duty}] }
        dict set annotated $output_name [list $density $duty]
        foreach iterm [list $input $output] {
            lassign [dict get $annotated [iterm_name $iterm]] density duty
            set_power_activity -pins [dict get $pin_objects [iterm_name $iterm]] -density [expr {$density * 1e-12}] -duty $duty
        }
        incr carried
        incr changed
    }
    if {!$changed} break
}
puts "carried the activity through $carried new buffers and inverters"

# Report by group
# The SRAM's Liberty gives its access power only, and the fixed 2 mW of each macro is added as the
# specification sets it.
with_output_to_variable text { report_power -digits 4 }
puts $text
set groups [dict create]
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [expr {$total * 1e3}]
    }
}
if {![dict exists $groups Total]} { error "report_power gave no total" }
set macros [llength [get_cells -filter "ref_name == fakeregfile_128x64" *]]
set fixed [expr {2.0 * $macros}]
puts "Estimate from release 2.0's workload activity, not sign-off's figure:"
foreach {group label} {Clock "clock network" Sequential registers Combinational combinational Macro "SRAM macros"} {
    set value [dict get $groups $group]
    if {$group eq "Macro"} { set value [expr {$value + $fixed}] }
    puts [format "  %-16s %7.2f mW" $label $value]
}
puts [format "  %-16s %7.2f mW (%d SRAMs at 2 mW fixed included)" total [expr {[dict get $groups Total] + $fixed}] $macros]
