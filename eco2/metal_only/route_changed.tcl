# Routing of the changed nets in a scratch session

foreach name {ECO_SCRATCH_DEF ECO_CHANGED_NETS ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set out $::env(ECO_OUT)
file mkdir $out

# Read the kit and the scratch DEF
# The scratch session starts from the DEF, because reading the routed database this way crashes the router.
source flow/setup.tcl
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set file [open $::env(ECO_CHANGED_NETS)]
foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend changed $line }
}
close $file
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the scratch DEF" }
    if {[$net isSpecial]} { error "changed net $name is held as special wiring" }
}
set plain 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { incr plain }
}
if {$plain != [llength $changed]} { error "$plain plain nets in the scratch DEF for [llength $changed] changed nets" }
puts "routing [llength $changed] changed nets: $changed"

# Read the changed nets that start from their wiring
set extended {}
if {[info exists ::env(ECO_EXTENDED_NETS)]} {
    set file [open $::env(ECO_EXTENDED_NETS)]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} { lappend extended [string trim $line] }
    }
    close $file
}
foreach name $extended {
    if {$name ni $changed} { error "extended net $name is not a changed net" }
    if {[[$block findNet $name] getWire] eq "NULL"} { error "extended net $name has no wiring in the scratch DEF" }
}
puts "[llength $extended] nets that only gained pins start from their wiring"

# Space the rerouted nets at twice the layers' spacing
# At the least spacing the new wiring adds coupling to neighbours that are already close to the setup reserve,
# while its own paths have slack to spare. The rule stays in this session, and only the wiring is spliced back.
set rule eco2_spaced
create_ndr -name $rule -spacing *2
set spaced 0
foreach name $changed {
    if {$name in $extended} continue
    assign_ndr -ndr $rule -net $name
    incr spaced
}
puts "spacing rule $rule on $spaced nets"

# Count the violations of a router report
proc violation_count {report} {
    if {![file exists $report]} { error "the router wrote no report $report" }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# Try the lowest top layer first
# Each try starts from unrouted changed nets. M7 is the highest layer that a metal-only change may use.
set bottom [setting MIN_ROUTING_LAYER]
set tries {M4 M5 M6 M7}
if {[info exists ::env(ECO_TOP_LAYERS)]} { set tries $::env(ECO_TOP_LAYERS) }
set tech [$block getTech]
set highest [[$tech findLayer M7] getRoutingLevel]
set chosen ""
foreach top $tries {
    set layer [$tech findLayer $top]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $highest} { error "top layer $top is not allowed" }
    # The first try starts the extended nets from their wiring, and later ones route every changed net afresh.
    foreach name $changed {
        if {$top eq [lindex $tries 0] && $name in $extended} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set start [clock seconds]
    set_routing_layers -signal $bottom-$top
    global_route -verbose
    detailed_route -output_drc $out/route_drc_$top.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -verbose 1
    set violations [violation_count $out/route_drc_$top.rpt]
    set unrouted {}
    foreach name $changed {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    puts "try $bottom-$top: $violations violations, [llength $unrouted] unrouted nets, [expr {[clock seconds] - $start}] s"
    if {$violations == 0 && [llength $unrouted] == 0} {
        set chosen $top
        break
    }
}

# Stop if no try was clean
if {$chosen eq ""} {
    puts "FAIL: no layer range up to [lindex $tries end] routes the changed nets without violations"
    exit 1
}

# Report the route of each changed net
puts "layers $bottom-$chosen, $violations violations"
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDefUnits])}]
    puts [format "net %-40s %9.3f um" $name $length]
}
set file [open $out/route_summary.txt w]
puts $file "layers $bottom-$chosen"
puts $file "violations $violations"
close $file

write_def $out/routed_scratch.def
