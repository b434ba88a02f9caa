# Shift-mode hold of the new chain links

set corners {slow fast}
source flow/setup.tcl
foreach name {HOLD_ODB HOLD_TABLE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Extract as eco2/reserve_count.tcl does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Read the new flops from the edit's table
set flops [dict create]
set file [open $::env(HOLD_TABLE)]
foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "use" && [lindex $fields 1] in {bypass_bit held_bit copy_bit}} {
        dict set flops [lindex $fields 1] [lindex $fields 2]
    }
}
close $file
if {[dict size $flops] != 3} {
    puts "FAIL the table names [dict size $flops] of the three new flops"
    puts "Shift hold: FAIL"
    exit 1
}

# Follow a flop's output through hold buffers to the scan inputs that it drives
proc next_scan_inputs {iterm} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend found $load
        } elseif {[regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[next_scan_inputs $out] }
            }
        }
    }
    return $found
}

# Time the worst hold path of one link at the fast corner
# A margin in the environment can only tighten the check.
set margin 0.0
if {[info exists ::env(HOLD_MARGIN)]} { set margin [expr {max($margin, $::env(HOLD_MARGIN))}] }
set failures 0
set links 0
proc link {function what from to} {
    incr ::links
    set options [list -path_delay min -corner fast -to [sta::db_to_sta_pin $to]]
    if {$from ne ""} { lappend options -through [sta::db_to_sta_pin $from] }
    set paths [find_timing_paths {*}$options]
    set endpoint "[[$to getInst] getName]/[[$to getMTerm] getName]"
    if {![llength $paths]} {
        puts "FAIL $function $what: no path to $endpoint"
        incr ::failures
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set verdict [expr {$slack >= $::margin ? "pass" : "FAIL"}]
    if {$slack < $::margin} { incr ::failures }
    puts [format "%s %-10s %-4s hold %8.2f ps (limit %.1f) from %s to %s" $verdict $function $what $slack $::margin $start $endpoint]
}

# Check the link into each new flop and the link out of it
dict for {function name} $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL $function: $name is not in the database"
        incr failures
        continue
    }
    link $function into "" [$inst findITerm SI]
    set next [next_scan_inputs [$inst findITerm QN]]
    if {[llength $next] != 1} {
        puts "FAIL $function: $name/QN reaches [llength $next] scan inputs, not one"
        incr failures
        continue
    }
    link $function out [$inst findITerm QN] [lindex $next 0]
}

if {$failures} {
    puts "Shift hold: FAIL ($failures of $links links)"
    exit 1
}
puts "Shift hold: PASS ($links links)"
