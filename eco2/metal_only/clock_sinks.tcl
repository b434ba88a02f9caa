# New flops as sinks of their clocks

set corners {slow fast}
source flow/setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]

# Read the new flops and their clock nets from the edit's table
# Each flop joins the leaf of the clock gate whose registers it extends, so its clock is that gate's.
set clocks [dict create bypass_bit ring_clk held_bit ring_clk copy_bit core_clk]
set table [expr {[info exists ::env(SINKS_TABLE)] ? $::env(SINKS_TABLE) : "$build/limit_drop_table.txt"}]
set flops [dict create]
set file [open $table]
foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    set function [lindex $fields 1]
    if {[lindex $fields 0] ne "use" || ![dict exists $clocks $function]} continue
    set leaf ""
    foreach pair [lrange $fields 9 end] {
        if {[string match CLK=* $pair]} { set leaf [string range $pair 4 end] }
    }
    dict set flops $function [list [lindex $fields 2] $leaf]
}
close $file

# Collect the sinks of each clock as the clock report does
set sink_cells [dict create]
foreach clock {core_clk ring_clk} {
    foreach cell [all_registers -clock $clock -rise_clock $clock -edge_triggered -cells] {
        dict lappend sink_cells [get_full_name $cell] $clock
    }
}

# Check each new flop
set failures 0
dict for {function clock} $clocks {
    if {![dict exists $flops $function]} {
        puts "FAIL $function has no use row in $table"
        incr failures
        continue
    }
    lassign [dict get $flops $function] name leaf
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL $function: $name is not in the database"
        incr failures
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    set found [expr {[dict exists $sink_cells $name] ? [dict get $sink_cells $name] : {}}]
    set arrivals {}
    foreach corner $corners {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [sta::db_to_sta_pin [$inst findITerm CLK]] }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend arrivals [format "%s %.1f ps" $corner $late]
        } else {
            lappend arrivals "$corner no arrival"
        }
    }
    set ok [expr {$found eq $clock && $net_name eq $leaf && ![string match "*no arrival*" $arrivals]}]
    if {!$ok} { incr failures }
    puts [format "%s %s %s on %s, sink of %s (expected %s, table leaf %s), insertion %s" \
        [expr {$ok ? "pass" : "FAIL"}] $function $name $net_name [expr {$found eq "" ? "no clock" : $found}] \
        $clock $leaf [join $arrivals {, }]]
}

if {$failures} {
    puts "Clock sinks: FAIL ($failures)"
    exit 1
}
puts "Clock sinks: PASS"
