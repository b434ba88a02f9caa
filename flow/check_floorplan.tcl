# Floorplan and scan checks

source flow/setup.tcl
read_db $build/scan_stitch.odb
if {[info exists ::env(FLOORPLAN_CASE)]} {
    puts "Applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}
set db_block [ord::get_db_block]

# Legalize in this session only, because the stage saved after global placement is not on rows yet
detailed_placement
set dbu [$db_block getDbUnitsPerMicron]
set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? {pass} : {FAIL}}] $text"
    if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }

# Check the outline against the flow settings
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [um $value] }]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [um $value] }]
set die_setting [lmap value [setting DIE_AREA] { format %.3f $value }]
set core_setting [lmap value [setting CORE_AREA] { format %.3f $value }]
verdict [expr {$die_box eq $die_setting}] "die \{$die_box\}, flow setting \{$die_setting\}"
verdict [expr {$core_box eq $core_setting}] "core \{$core_box\}, flow setting \{$core_setting\}"
set core_width [um [$core dx]]
set core_height [um [$core dy]]
verdict [expr {abs($core_width / $core_height - $aspect) < 0.01}] [format "outline %.2f x %.2f um, ratio %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# Report the utilization and the density of each region
# Both are measured figures, because the outline no longer follows the netlist.
set cell_area 0.0
set region_area [dict create]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set name [$group getName]
        dict set region_area $name [expr {[dict exists $region_area $name] ? [dict get $region_area $name] + $area : $area}]
    }
}
puts [format "utilization %.1f%% of the core, macros included" [expr {100 * $cell_area / ($core_width * $core_height)}]]
foreach region [$db_block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set name [$region getName]
    set used [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
    puts [format "region %-18s density %.1f%%" $name [expr {100 * $used / ([um [$box dx]] * [um [$box dy]])}]]
}

# Check the routing layers
verdict [expr {$signal_layers in {M1-M7 M2-M7 M2-M6 M1-M6}}] "signal routing layers $signal_layers"

# Check the SRAMs
set macros [lmap inst [$db_block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
verdict [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY}}] "$name orientation $orient"
    verdict [expr {[$core yMax] - [$box yMax] < 0.1 * $dbu && [$box xMax] < [$core xMin] + [$core dx] / 2}] "$name on the north edge, west half"
    # The pin edge is west in R0 and east in MY, and must face a channel
    set edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set gap 1e9
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {$orient eq "R0" && [$second xMax] <= $edge} { set gap [expr {min($gap, $edge - [$second xMax])}] }
        if {$orient eq "MY" && [$second xMin] >= $edge} { set gap [expr {min($gap, [$second xMin] - $edge)}] }
    }
    verdict [expr {$gap >= 5.5 * $dbu && $gap <= 8.0 * $dbu}] [format "%s pin channel %.2f um" $name [um $gap]]
    # The diagonal from the south-west corner passes below the macro
    set along [expr {([$box xMax] - [$core xMin]) * double([$core dy]) / [$core dx] + [$core yMin]}]
    verdict [expr {$along < [$box yMin]}] "$name clear of the path from the south-west corner"
}

# Check that no cell stands in the SRAM row
set row_left [$core xMin]
set row_right [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set row_bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set intruders 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $row_right && [$box xMax] > $row_left && [$box yMax] > $row_bottom} { incr intruders }
}
verdict [expr {$intruders == 0}] "$intruders cells in the SRAM row and its channels"

# Check the pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong {}
set upper_third [expr {[$core yMin] + 2 * [$core dy] / 3}]
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    set where [side $bterm]
    set y [[$bterm getBBox] yMin]
    switch -glob $name {
        in_* { set ok [expr {$where eq "west"}] }
        eq_* { set ok [expr {$where eq "east" && $y >= $upper_third - 0.5 * $dbu}] }
        out_* { set ok [expr {$where eq "east" && $y < $upper_third}] }
        VDD - VSS { set ok 1 }
        default { set ok [expr {$where eq "south"}] }
    }
    if {$name in {core_clk core_rst_n}} {
        set ok [expr {$ok && [[$bterm getBBox] xMin] - [$core xMin] < 6 * $dbu}]
    }
    if {!$ok} { lappend wrong "$name ($where)" }
}
verdict [expr {![llength $wrong]}] "pin sides [expr {[llength $wrong] ? [join $wrong {, }] : {as planned}}]"

# Follow each scan chain from its input to its output
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set clocks {}
    set tail ""
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq ""} break
        incr flops
        set tail $next
        dict set clocks [clock_root [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    set ending ""
    foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach bterm [[$output getNet] getBTerms] { set ending [$bterm getName] }
        }
    }
    set clock [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
    verdict [expr {$flops > 0 && [dict keys $clocks] eq $clock && $ending eq "scan_out\[$chain\]" \
        && ![regexp {_sync\.first_stage} [$tail getName]]}] "chain $chain: $flops flops on [dict keys $clocks], ends at $ending"
    incr on_chain $flops
}
set scan_flops [llength [lsearch -all [lmap inst [$db_block getInsts] { [$inst getMaster] getName }] SDFH*]]
verdict [expr {$on_chain == $scan_flops}] "$on_chain of $scan_flops scan flops on the chains"

if {$failures} {
    puts "Floorplan check: FAIL ($failures)"
    exit 1
}
puts "Floorplan check: PASS"
