# Hand-off views

# Pick the view of this session
# Each corner's timing model is written in a session of its own, because with both corners loaded
# the fast model takes the slow clock-to-output. The constraints are written in sessions of their own too.
set view $::env(VIEW)
set corners [expr {$view in {slow fast} ? $view : "slow"}]
source flow/setup.tcl
read_db $build/final.odb
set views $build/views
file mkdir $views
set ::clock_tree_built 1
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the constraints of a mode as timed on the final tree
if {$view in {func shift}} {
    read_sdc constraints/$view.sdc
    write_sdc -map_hpins $views/${top}_$view.sdc
    puts "wrote $views/${top}_$view.sdc"
}

# Write the abstract and the netlist
if {$view eq "func"} {
    write_abstract_lef $views/$top.lef
    write_verilog $views/$top.v
    puts "wrote $views/$top.lef and $views/$top.v"
}

# Write the timing model and parasitics of one corner
# The model is timed without the ports' driving cells, which the parent's own drivers replace.
if {$view in {slow fast}} {
    set file [open constraints/func.sdc]
    set lines [lsearch -all -inline -not -glob [split [read $file] \n] {set_driving_cell *}]
    close $file
    set file [open $views/model_func.sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $views/model_func.sdc
    write_spef $views/${top}_$view.spef
    write_timing_model -library_name ${top}_$view -corner $view $views/${top}_$view.lib
    puts "wrote $views/${top}_$view.lib and $views/${top}_$view.spef"
}
