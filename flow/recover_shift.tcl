# Shift-mode hold around the power recovery

# The recovery session times the functional constraints only, because the two modes' constraints can't be
# swapped within one session. This session times the shift mode on the layout before the recovery, where it
# writes the floor and the cells that the recovery must leave alone, and on the layout after it, where it
# fails if hold in shift fell below that floor.
set corners {slow fast}
source flow/setup.tcl
set stage [expr {[info exists ::env(RECOVER_STAGE)] ? $::env(RECOVER_STAGE) : "eco"}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
with_output_to_variable text { report_worst_slack -min }
if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> hold]} { error "no worst hold slack in: $text" }
puts [format "Shift hold on %s: %.2f ps" $stage $hold]

# Write the floor and the cells on the paths near it, with every cell that shares a net with them
# A path within 10 ps of the floor keeps its cells and their neighbours, so that no downsizing routes its
# nets again.
if {$stage eq "eco"} {
    set file [open $build/recover_shift_floor.txt w]
    puts $file $hold
    close $file
    set kept [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold + 10.0}] -group_path_count 2000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
                foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
                    dict set kept [[sta::sta_to_db_inst $cell] getName] 1
                }
            }
        }
    }
    set file [open $build/recover_shift_kept.txt w]
    puts $file [join [dict keys $kept] \n]
    close $file
    puts "Shift hold: [dict size $kept] cells near the floor are left to the recovery as they are"
} else {
    set file [open $build/recover_shift_floor.txt]
    set floor [string trim [read $file]]
    close $file
    if {$hold < $floor} {
        puts [format "FAIL shift hold %.2f ps is below the floor of %.2f ps" $hold $floor]
        exit 1
    }
    puts [format "pass shift hold %.2f ps, floor %.2f ps" $hold $floor]
}
