# Clock insertion and skew report

# Load a saved stage when the report runs on its own
# A stage that builds the tree sources this file with the design loaded and sets clock_report_inline.
if {![info exists clock_report_inline]} {
    set corners {slow fast}
    source flow/setup.tcl
    set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    if {$stage eq "cts"} {
        estimate_parasitics -placement
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
}

# Set the limits
# Limits in the environment or in a case file can only be given to tighten the check.
set insertion_limit 350.0
set skew_limit 80.0
if {[info exists ::env(INSERTION_LIMIT)]} { set insertion_limit [expr {min($insertion_limit, $::env(INSERTION_LIMIT))}] }
if {[info exists ::env(SKEW_LIMIT)]} { set skew_limit [expr {min($skew_limit, $::env(SKEW_LIMIT))}] }
if {[info exists ::env(CLOCK_CASE)]} {
    puts "Applying $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# Collect the sinks of each clock
# Sinks are the rising-edge registers and the SRAM clock pins. Clock gates are not sinks.
set sinks [dict create]
foreach clock {core_clk ring_clk} {
    dict set sinks $clock [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
}
set macro_pins {}
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    lappend macro_pins {*}[get_pins -of_objects $macro -filter "is_clock"]
}
dict lappend sinks core_clk {*}$macro_pins

# Find the registers that are sinks of no clock
# The spare flops have their clock pin tied low until an ECO takes them, so they are counted and pass.
set failures 0
set sink_cells [dict create]
foreach clock [dict keys $sinks] {
    foreach cell [all_registers -clock $clock -rise_clock $clock -edge_triggered -cells] {
        dict set sink_cells [get_full_name $cell] 1
    }
}
set spare_count 0
set unclocked {}
foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[dict exists $sink_cells $name]} continue
    if {[string match spare_* $name]} {
        incr spare_count
    } else {
        lappend unclocked $name
    }
}
puts "spare flops without a clock: $spare_count (spare_*)"
foreach name $unclocked { puts "FAIL $name is a sink of no clock" }
if {[llength $unclocked]} {
    puts "[llength $unclocked] registers without a clock"
    incr failures
}

# Measure the latency of every sink at each corner
# The late arrival of the rising edge at the pin is the insertion delay, derates included.
foreach clock [dict keys $sinks] {
    set pins [dict get $sinks $clock]
    foreach corner $corners {
        set latest -1e9
        set earliest 1e9
        set unread 0
        set macro_latest -1e9
        set macro_earliest 1e9
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                incr unread
                continue
            }
            if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
            if {$late < $earliest} { set earliest $late; set earliest_pin [get_full_name $pin] }
            if {$pin in $macro_pins} {
                set macro_latest [expr {max($macro_latest, $late)}]
                set macro_earliest [expr {min($macro_earliest, $late)}]
            }
        }
        set skew [expr {$latest - $earliest}]
        puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock $corner [llength $pins] $earliest $latest $skew]
        puts "  latest $latest_pin"
        puts "  earliest $earliest_pin"
        if {$macro_latest > -1e9} {
            puts [format "  SRAM clock pins %.1f to %.1f ps" $macro_earliest $macro_latest]
        }
        set verdict [expr {$unread == 0 && $latest <= $insertion_limit && $skew <= $skew_limit}]
        if {$unread} { puts "  $unread sinks have no arrival of $clock" }
        puts [format "%s %s %s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
            [expr {$verdict ? "pass" : "FAIL"}] $clock $corner $latest $insertion_limit $skew $skew_limit]
        if {!$verdict} { incr failures }
    }
}

if {[info exists clock_report_inline]} {
    unset clock_report_inline
} elseif {$failures} {
    puts "Clock report: FAIL ($failures)"
    exit 1
} else {
    puts "Clock report: PASS"
}
