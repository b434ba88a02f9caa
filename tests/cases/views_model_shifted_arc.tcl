# Liberty with the clock-to-output arcs of out_valid 10 ps late

set file [open $lib_file]
set lines [split [read $file] \n]
close $file
set in_pin 0
set table 0
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]*)"\)} $line -> name]} { set in_pin [expr {$name eq "out_valid"}] }
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set table 1
    } elseif {[regexp {^\s*(\w+\s*\(|\}\s*$)} $line] && ![regexp {^\s*values\s*\(} $line]} {
        set table 0
    }
    if {$in_pin && $table && [string first \" $line] >= 0} {
        set pieces [split $line \"]
        for {set index 1} {$index < [llength $pieces]} {incr index 2} {
            lset pieces $index [join [lmap number [split [lindex $pieces $index] ,] { expr {$number + 10.0} }] ,]
        }
        set line [join $pieces \"]
        incr shifted
    }
    lappend result $line
}
if {!$shifted} { error "no clock-to-output table of out_valid in $lib_file" }
set lib_file $checks/case_shifted_arc.lib
set file [open $lib_file w]
puts $file [join $result \n]
close $file
