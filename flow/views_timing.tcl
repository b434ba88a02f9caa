# Timing figures of the views and their read-back

# Read the worst setup or hold slack, in ps
proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack $side -digits 3 }
    if {![regexp {(-?[0-9.]+|INF|-INF)\s*$} [string trim $text] -> slack]} {
        error "unreadable worst slack: $text"
    }
    return $slack
}

# Measure the insertion delay of a clock at one corner
# Sinks are the rising-edge registers and, for core_clk, the SRAM clock pins. The figures are the earliest
# early arrival and the latest late arrival of the rising edge, with the derates of the constraints.
proc clock_insertion {clock corner} {
    set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    set macro_pins {}
    if {$clock eq "core_clk"} {
        foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
            lappend macro_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
        }
    }
    set macro_names [lmap pin $macro_pins { get_full_name $pin }]
    set figures [dict create sinks 0 unread 0 earliest 1e9 latest -1e9 sram_earliest 1e9 sram_latest -1e9]
    set seen [dict create]
    foreach pin [concat $pins $macro_pins] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict incr figures sinks
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict incr figures unread
            continue
        }
        dict set figures earliest [expr {min([dict get $figures earliest], $early)}]
        dict set figures latest [expr {max([dict get $figures latest], $late)}]
        if {$name in $macro_names} {
            dict set figures sram_earliest [expr {min([dict get $figures sram_earliest], $early)}]
            dict set figures sram_latest [expr {max([dict get $figures sram_latest], $late)}]
        }
    }
    return $figures
}

# Print the insertion delay of both clocks
proc report_insertion {corner label} {
    set result {}
    foreach clock {core_clk ring_clk} {
        set figures [clock_insertion $clock $corner]
        puts [format "insertion %s %s %s: %.1f to %.1f ps at %d sinks" $label $clock $corner \
            [dict get $figures earliest] [dict get $figures latest] [dict get $figures sinks]]
        if {[dict get $figures sram_latest] > -1e9} {
            puts [format "  SRAM clock pins %.1f to %.1f ps" [dict get $figures sram_earliest] [dict get $figures sram_latest]]
        }
        if {[dict get $figures unread]} { puts "  [dict get $figures unread] sinks have no arrival of $clock" }
        dict set result $clock $figures
    }
    return $result
}

# Save and load the figures that the read-back compares
proc write_figures {path figures} {
    set file [open $path w]
    puts $file $figures
    close $file
}
proc read_figures {path} {
    set file [open $path]
    set figures [read $file]
    close $file
    return $figures
}
