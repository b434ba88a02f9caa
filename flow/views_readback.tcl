# Read-back of the hand-off views

# Pick the part of this session
# lef reads the abstract alone, netlist times the netlist with a corner's SPEF and a mode's constraints,
# ports times the flat netlist at its ports and model times the corner's Liberty in a one-instance top.
set part $::env(READBACK)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set top whinchat_sopt
set build build/whinchat_sopt
set views $build/views
set checks $build/views_check
source flow/views_timing.tcl
puts "Views readback: $part[expr {$part eq "lef" ? "" : " $corner"}][expr {$part eq "netlist" ? " $mode" : ""}]"

# Set the tolerances, in ps
# The netlist and SPEF carry the same extraction as the database, so they must agree to rounding. The model
# interpolates tables over the port slew and load, which costs a few ps.
set netlist_tolerance 1.0
set model_tolerance 5.0

# Name the views that this part reads
# A case file kept under tests/cases may point a view at a damaged copy.
set lef_file $views/$top.lef
set netlist_file $views/$top.v
set spef_file $views/${top}_$corner.spef
set sdc_file $views/${top}_$mode.sdc
set lib_file $views/${top}_$corner.lib
if {[info exists ::env(VIEWS_CASE)]} {
    puts "Applying $::env(VIEWS_CASE)"
    source $::env(VIEWS_CASE)
}

# Count the failed checks
set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}
proc finish {} {
    if {$::failures} {
        puts "Views readback: FAIL ($::failures)"
        exit 1
    }
    puts "Views readback: PASS"
    exit 0
}
proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        verdict 0 "$path is missing or empty"
        finish
    }
}
set largest 0.0
proc compare {value reference tolerance text} {
    set ok [expr {[string is double -strict $value] && [string is double -strict $reference]}]
    if {$ok} {
        set difference [expr {abs($value - $reference)}]
        set ::largest [expr {max($::largest, $difference)}]
        set ok [expr {$difference <= $tolerance}]
    }
    verdict $ok $text
}

# Constrain the ports to ideal clocks at the pins
# Every input has no delay and no driver, every output no delay and the 5 fF load of the constraints. Both
# the flat netlist and the one-instance top take these, so their port slacks compare arc by arc. The derates
# of the written constraints are already inside the model, so only the flat netlist gets them.
set core_inputs {in_data[*] in_valid eq_data[*] eq_valid}
set ring_inputs {ring_in_data[*] ring_in_frame}
set core_outputs {out_data[*] out_valid}
set ring_outputs {ring_out_data[*] ring_out_frame}
proc constrain_ports {derated} {
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    create_clock -name ring_clk -period 4000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
    set_input_delay 0 -clock core_clk [get_ports $::core_inputs]
    set_input_delay 0 -clock ring_clk [get_ports $::ring_inputs]
    set_output_delay 0 -clock core_clk [get_ports $::core_outputs]
    set_output_delay 0 -clock ring_clk [get_ports $::ring_outputs]
    set_load 5 [all_outputs]
    set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
    if {$derated} {
        set file [open $::sdc_file]
        foreach line [lsearch -all -inline -glob [split [read $file] \n] {set_timing_derate *}] { eval $line }
        close $file
    }
}

# List the slack of every data port
# Inputs give the setup and hold of their paths to registers, outputs the late and early clock-to-output.
proc port_slacks {} {
    set slacks [dict create]
    foreach pattern [concat $::core_inputs $::ring_inputs $::core_outputs $::ring_outputs] {
        foreach port [get_ports $pattern] {
            dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    return $slacks
}

# Read the abstract into an empty design
if {$part eq "lef"} {
    need $lef_file
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
    read_lef $lef_file
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL" || $master eq ""} {
        verdict 0 "$lef_file holds no macro $top"
        finish
    }
    set reference [read_figures $checks/database_layout.txt]
    lassign [dict get $reference die] die_left die_bottom die_right die_top
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]

    # Compare the size with the die
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" [expr {double($width) / $unit}] [expr {double($height) / $unit}] \
        [expr {double($die_right - $die_left) / $unit}] [expr {double($die_top - $die_bottom) / $unit}]]
    verdict [expr {$width == $die_right - $die_left && $height == $die_top - $die_bottom}] "LEF size equals the die"

    # Compare every signal pin with the database, and sort the pins by edge and layer
    set expected [dict get $reference pins]
    set counts [dict create]
    set moved {}
    set misplaced {}
    set found {}
    set supplies [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] $boxes]
            continue
        }
        lappend found $name
        if {![dict exists $expected $name] || [lsort $boxes] ne [lsort [dict get $expected $name]]} { lappend moved $name }
        foreach box $boxes {
            lassign $box layer left bottom right top
            set edge [expr {$left <= 0 ? "west" : $right >= $width ? "east" : $bottom <= 0 ? "south" : $top >= $height ? "north" : "inside"}]
            dict incr counts "$edge $layer"
            switch -glob $name {
                in_* { set planned west }
                eq_* - out_* { set planned east }
                default { set planned south }
            }
            set layers [expr {$planned eq "south" ? {M5 M7} : {M4 M6}}]
            if {$edge ne $planned || $layer ni $layers} { lappend misplaced "$name ($edge $layer)" }
        }
    }
    foreach key [lsort [dict keys $counts]] { puts "  pins on $key: [dict get $counts $key]" }
    set missing [lmap name [dict keys $expected] { expr {$name in $found ? [continue] : $name} }]
    verdict [expr {[llength $found] == [dict size $expected] && ![llength $missing]}] \
        "[llength $found] signal pins in the LEF, [dict size $expected] in the database[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
    verdict [expr {![llength $moved]}] "pin shapes equal the database's[expr {[llength $moved] ? ", except [llength $moved]: [lrange $moved 0 4]" : ""}]"
    verdict [expr {![llength $misplaced]}] "pins on their planned edges and layers[expr {[llength $misplaced] ? ", except [lrange $misplaced 0 4]" : ""}]"

    # Check the supply pins
    foreach {net type} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $net]} {
            verdict 0 "$net has no supply pin"
            continue
        }
        lassign [dict get $supplies $net] sig_type boxes
        set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
        set straps [dict get $reference straps $net]
        puts "  $net: [llength $boxes] shapes on $layers, $straps M9 straps in the database"
        verdict [expr {$sig_type eq $type && $layers eq "M9" && [llength $boxes] == $straps}] "$net is a $type pin on the M9 straps"
    }

    # Check that the obstructions block M1 to M9 over the die
    set blocked [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            dict set blocked $layer 1
        } else {
            dict set blocked $layer [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : 0}]
        }
    }
    set layers [lsort [dict keys $blocked]]
    puts "  obstructions on $layers"
    set whole [lsort [lmap layer $layers { expr {[dict get $blocked $layer] ? $layer : [continue]} }]]
    verdict [expr {$layers eq {M1 M2 M3 M4 M5 M6 M7 M8 M9} && $whole eq $layers}] "obstructions cover the die on M1 to M9 and nothing else"
    finish
}

# Time the netlist with a corner's SPEF and a mode's written constraints
# The database's figures come from the views session of the same corner, or of the mode at the slow corner.
if {$part eq "netlist"} {
    need $netlist_file
    need $spef_file
    need $sdc_file
    set corners $corner
    source flow/setup.tcl
    read_verilog $netlist_file
    link_design $top
    read_spef $spef_file
    read_sdc $sdc_file
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "netlist $mode $corner: setup $setup ps, hold $hold ps"

    set sources [expr {$mode eq "func" ? [list database_$corner] : [list database_$mode]}]
    if {$mode eq "func" && $corner eq "slow"} { lappend sources database_func }
    foreach source $sources {
        need $checks/$source.txt
        set reference [read_figures $checks/$source.txt]
        foreach side {setup hold} {
            set expected [dict get $reference $side]
            set value [set $side]
            compare $value $expected $netlist_tolerance \
                [format "%s %s slack %s ps against %s ps in %s (tolerance %.1f)" $mode $side $value $expected $source $netlist_tolerance]
        }
        if {![dict exists $reference insertion]} continue
        set insertion [report_insertion $corner "driven"]
        foreach clock {core_clk ring_clk} {
            foreach figure {sinks earliest latest} {
                set value [dict get $insertion $clock $figure]
                set expected [dict get $reference insertion $clock $figure]
                compare $value $expected $netlist_tolerance \
                    "$clock insertion $figure $value against $expected in $source"
            }
        }
    }
    puts [format "netlist %s %s: largest difference %.3f ps" $mode $corner $largest]
    finish
}

# Time the flat netlist at its ports
if {$part eq "ports"} {
    need $netlist_file
    need $spef_file
    need $sdc_file
    set corners $corner
    source flow/setup.tcl
    read_verilog $netlist_file
    link_design $top
    read_spef $spef_file
    constrain_ports 1
    set slacks [port_slacks]
    set unread [lmap {name pair} $slacks { expr {[string is double -strict [lindex $pair 0]] ? [continue] : $name} }]
    verdict [expr {![llength $unread]}] "[dict size $slacks] data ports timed flat at $corner[expr {[llength $unread] ? ", unconstrained: [lrange $unread 0 4]" : ""}]"
    write_figures $checks/ports_flat_$corner.txt $slacks
    finish
}

# Time the Liberty model in a one-instance top and compare it with the flat ports
if {$part eq "model"} {
    need $lib_file
    need $netlist_file
    need $checks/ports_flat_$corner.txt

    # Write the top from the netlist's port list
    set file [open $netlist_file]
    set header {}
    while {[gets $file line] >= 0 && [string trim $line] ne ""} { lappend header $line }
    close $file
    set names [lmap line $header { expr {[regexp {^\s*(input|output)\s+(\[[^]]*\]\s+)?(\S+);} $line -> - - name] ? $name : [continue]} }]
    set file [open $checks/model_top.v w]
    puts $file [regsub "^module $top" [join $header \n] "module model_top"]
    puts $file " $top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $file endmodule
    close $file

    read_liberty $lib_file
    read_verilog $checks/model_top.v
    link_design model_top
    constrain_ports 0
    set model [port_slacks]
    set flat [read_figures $checks/ports_flat_$corner.txt]

    # Compare each port's setup and hold, or late and early clock-to-output
    set worst 0.0
    set worst_port ""
    set outside {}
    set compared 0
    dict for {name pair} $flat {
        foreach side {setup hold} index {0 1} {
            set reference [lindex $pair $index]
            set value [expr {[dict exists $model $name] ? [lindex [dict get $model $name] $index] : "missing"}]
            if {![string is double -strict $reference]} continue
            incr compared
            if {![string is double -strict $value]} {
                lappend outside "$name $side ($value)"
                continue
            }
            set difference [expr {abs($value - $reference)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$name $side, model $value ps, flat $reference ps"
            }
            if {$difference > $model_tolerance} { lappend outside "$name $side ([format %.1f $difference] ps)" }
        }
    }
    puts [format "model %s: %d port slacks compared, largest difference %.2f ps (%s)" $corner $compared $worst $worst_port]
    verdict [expr {$compared > 0 && ![llength $outside]}] \
        [format "Liberty %s within %.1f ps of flat timing at the ports%s" $corner $model_tolerance \
            [expr {[llength $outside] ? ", except [llength $outside]: [lrange $outside 0 4]" : ""}]]

    # Compare the model's clock tree delays at an ideal clock edge with the insertion at the pins
    need $checks/database_$corner.txt
    set reference [dict get [read_figures $checks/database_$corner.txt] pins_insertion]
    set file [open $lib_file]
    set text [read $file]
    close $file
    foreach clock {core_clk ring_clk} {
        set start [string first "pin(\"$clock\")" $text]
        set end [string first "pin(\"" $text [expr {$start + 1}]]
        set block [expr {$start < 0 ? "" : [string range $text $start [expr {$end < 0 ? "end" : $end}]]}]
        foreach {type figure} {min_clock_tree_path earliest max_clock_tree_path latest} {
            set value missing
            regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\)\\s*\\S\\s*values\\(\"(\[-0-9.\]+)" $block -> value
            set expected [dict get $reference $clock $figure]
            compare $value $expected $model_tolerance "$clock $type $value ps in the Liberty, $figure insertion $expected ps at the pins"
        }
    }
    finish
}

verdict 0 "no read-back part named $part"
finish
