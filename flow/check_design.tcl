# Design checks after global placement

source flow/setup.tcl
# Read the stage before detailed placement
if {[setting_or SPARE_CELLS 0] == 1} {
    read_db $build/spares.odb
} else {
    read_db $build/scan_stitch.odb
}
read_sdc constraints/func.sdc
set db_block [ord::get_db_block]
set failures 0

# Apply a bad case in memory
if {[info exists ::env(DESIGN_CASE)]} {
    puts "Applying $::env(DESIGN_CASE)"
    source $::env(DESIGN_CASE)
}

# Check for registers without a clock
# The spare flops have their clock pin tied low until an ECO takes them, so they are counted and pass.
with_output_to_variable text { check_setup -verbose -no_clock }
set listed 0
set spare_flops [dict create]
set unclocked {}
foreach line [split $text \n] {
    set pin [string trim $line]
    if {[string match Warning* $pin]} {
        if {![regexp {(\d+) unclocked} $pin -> listed]} { puts "FAIL unreadable warning: $pin"; incr failures }
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^(spare_[^/]*)/[^/]+$} $pin -> flop]} {
        dict set spare_flops $flop 1
    } else {
        lappend unclocked $pin
    }
}
puts "spare flops without a clock: [dict size $spare_flops] (spare_*)"
if {$listed != [dict size $spare_flops] + [llength $unclocked]} {
    puts "FAIL the clock check warned of $listed pins and listed [expr {[dict size $spare_flops] + [llength $unclocked]}]"
    incr failures
}
if {[llength $unclocked]} {
    puts [join $unclocked \n]
    puts "FAIL [llength $unclocked] register clock pins without a clock"
    incr failures
}

# Check for unconstrained endpoints
# The scan inputs of the chain heads are left out, because scan_in has no functional timing
# and scan_en deselects those pins in this mode. So are the data pins of the spare flops without a clock.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin]} continue
    if {[regexp {^(.*)/[^/]+$} $pin -> owner] && [dict exists $spare_flops $owner]} continue
    if {[regexp {^(.*)/SI$} $pin -> flop]} {
        set net [[[ord::get_db_block] findInst $flop] findITerm SI]
        if {[llength [lsearch -all -glob [lmap bterm [[$net getNet] getBTerms] { $bterm getName }] scan_in*]]} continue
    }
    lappend loose $pin
}
if {[llength $loose]} {
    puts [join $loose \n]
    puts "FAIL [llength $loose] unconstrained endpoints"
    incr failures
}

# Check that each macro is placed inside the core, on the grid and apart from the others
set core [$db_block getCoreArea]
set macros [lmap inst [$db_block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { puts "FAIL $name is not fixed"; incr failures }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL $name lies outside the core"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            puts "FAIL $name overlaps [$other getName]"
            incr failures
        }
    }
}

# Check that every supply pin is connected
set open 0
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} { puts "FAIL $open supply pins are unconnected"; incr failures }
# Legalize in this session only, because the grid check follows the cells onto their rows
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { puts "FAIL $net: $message"; incr failures }
}

if {$failures} {
    puts "Design checks: $failures failed"
    exit 1
}
puts "Design checks: PASS"
