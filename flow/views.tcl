# Hand-off views

# Pick the view of this session
# Each corner's timing model is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output. The constraints are written in sessions of their own too.
set view $::env(VIEW)
set corners [expr {$view in {slow typical fast} ? $view : "slow"}]
source flow/setup.tcl
source flow/views_timing.tcl
read_db $build/final.odb
set views $build/views
set checks $build/views_check
file mkdir $views $checks
set ::clock_tree_built 1
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules

# Write the constraints of a mode as timed on the final tree
# The timer needs the wires before the constraints are read, because the port budgets follow the clock arrival.
if {$view in {func shift}} {
    extract_parasitics -ext_model_file $rules -for_timing
    read_sdc constraints/$view.sdc
    write_sdc -map_hpins $views/${top}_$view.sdc
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "database $view slow: setup $setup ps, hold $hold ps"
    write_figures $checks/database_$view.txt [dict create setup $setup hold $hold]
    puts "wrote $views/${top}_$view.sdc"
}

# Write the abstract and the netlist
# The abstract blocks each metal that holds shapes over the whole die. It also blocks the Vt implants,
# which a parent does not route on, so those obstructions are dropped from the written file.
if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $checks/abstract_full.lef
    set tech [[ord::get_db] getTech]
    set input [open $checks/abstract_full.lef]
    set output [open $views/$top.lef w]
    set in_obstruction 0
    set keep 1
    foreach line [split [string trimright [read $input] \n] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0; set keep 1 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {[[$tech findLayer $layer] getType] eq "ROUTING"}]
        }
        if {$keep} { puts $output $line }
    }
    close $input
    close $output
    write_verilog $views/$top.v

    # Record the die, the pins and the supply straps for the read-back
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$bterm getName] $boxes
    }
    set straps [dict create]
    foreach net {VDD VSS} {
        dict set straps $net 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { dict incr straps $net }
            }
        }
    }
    write_figures $checks/database_layout.txt [dict create \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] pins $pins straps $straps]
    puts "wrote $views/$top.lef and $views/$top.v"
}

# Write the parasitics and timing model of one corner
if {$view in {slow typical fast}} {
    extract_parasitics -ext_model_file $rules
    write_spef $views/${top}_$view.spef
    extract_parasitics -ext_model_file $rules -for_timing

    # Time the model without the ports' driving cells, which the parent's own drivers replace
    # The written constraints are used, so that the model and the read-back share their reference pins.
    set file [open $views/${top}_func.sdc]
    set lines [split [read $file] \n]
    close $file
    set drivers [lsearch -all -inline -glob $lines {set_driving_cell *}]
    set file [open $checks/model_func_$view.sdc w]
    puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
    close $file
    read_sdc $checks/model_func_$view.sdc
    write_timing_model -library_name ${top}_$view -corner $view $checks/model_raw_$view.lib

    # Derate the model's delay arcs
    # write_timing_model derates its setup and hold checks but not its clock-to-output and clock tree arcs,
    # which then stood 5% off flat timing (27 ps at the slow corner). Their delay tables are scaled by the
    # constraints' late derate, and by the early derate in the groups that hold early times (those with an
    # sdf_cond, and min_clock_tree_path). Transitions and checks are left as written.
    foreach line $lines {
        if {[regexp {^set_timing_derate\s+(?:-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
            set derate($side) $value
        }
    }
    if {![info exists derate(early)] || ![info exists derate(late)]} { error "no design-wide derate in $views/${top}_func.sdc" }
    proc derate_group {group early late} {
        set text [join $group \n]
        if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} { set type combinational }
        if {$type ni {combinational rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} { return $group }
        set factor [expr {[regexp {sdf_cond} $text] || $type eq "min_clock_tree_path" ? $early : $late}]
        set table 0
        set result {}
        foreach line $group {
            if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
                set table 1
            } elseif {[regexp {^\s*(\w+\s*\(|\}\s*$)} $line] && ![regexp {^\s*values\s*\(} $line]} {
                set table 0
            }
            if {$table && [string first \" $line] >= 0} {
                set pieces [split $line \"]
                for {set index 1} {$index < [llength $pieces]} {incr index 2} {
                    set numbers [lmap number [split [lindex $pieces $index] ,] { format %.3f [expr {$number * $factor}] }]
                    lset pieces $index [join $numbers ,]
                }
                set line [join $pieces \"]
            }
            lappend result $line
        }
        return $result
    }
    set input [open $checks/model_raw_$view.lib]
    set output [open $views/${top}_$view.lib w]
    set group {}
    set depth 0
    set derated 0
    foreach line [split [string trimright [read $input] \n] \n] {
        if {![llength $group] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            set group [list $line]
            set depth 1
            continue
        }
        if {[llength $group]} {
            lappend group $line
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                set changed [derate_group $group $derate(early) $derate(late)]
                if {$changed ne $group} { incr derated }
                puts $output [join $changed \n]
                set group {}
            }
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    if {[llength $group]} { error "unfinished timing group in $checks/model_raw_$view.lib" }
    puts "derated $derated delay arcs of the model by $derate(late) late and $derate(early) early"

    # Print the clock insertion for the parent's clock balancing
    set pins_insertion [report_insertion $view "at the pins"]

    # Add the drivers back and keep the figures of the written constraints for the read-back
    foreach line $drivers { eval $line }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "database func $view: setup $setup ps, hold $hold ps"
    set insertion [report_insertion $view "driven"]
    write_figures $checks/database_$view.txt [dict create setup $setup hold $hold insertion $insertion \
        pins_insertion $pins_insertion]
    puts "wrote $views/${top}_$view.lib and $views/${top}_$view.spef"
}
