# Endpoints below the reserve, and the slack of the ECO's new paths

set corners {slow fast}
source flow/setup.tcl
foreach name {RESERVE_ODB RESERVE_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(RESERVE_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Extract as the flow's last stage does, so that release 2.2 and the ECO are read alike
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

# Count the endpoints below the reserve at the slow corner
set reserve 45.0
set slacks [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $reserve -group_path_count 1000000 -endpoint_path_count 1 -corner slow] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
}
with_output_to_variable setup_text { report_worst_slack -max }
with_output_to_variable hold_text { report_worst_slack -min }
puts "Reserve: [dict size $slacks] setup endpoints below $reserve ps at the slow corner"
puts "Worst setup: [string trim $setup_text]"
puts "Worst hold: [string trim $hold_text]"
set file [open $::env(RESERVE_OUT) w]
dict for {name slack} $slacks { puts $file [format "%-90s %9.2f" $name $slack] }
close $file

# Report the worst path through each new net
set block [ord::get_db_block]
foreach net [lsort [lmap net [$block getNets] { expr {[string match eco2_* [$net getName]] ? [$net getName] : [continue]} }]] {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -through [get_nets $net] -path_delay $side -corner $corner]
        if {[llength $paths] == 0} { puts [format "New path through %-26s %s: no timed path" $net $side]; continue }
        set path [lindex $paths 0]
        puts [format "New path through %-26s %s %-4s slack %8.2f ps to %s" $net $side $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
