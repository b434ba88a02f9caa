# Scan stitching

source flow/setup.tcl
read_db $build/place_global.odb

set db [ord::get_db]
set db_block [ord::get_db_block]

# Find the clock port behind a clock pin
# The trace goes back through clock gates and buffers to the port.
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

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    switch [clock_root [$inst findITerm CLK]] {
        core_clk { lappend core_flops [list $x $y $inst] }
        ring_clk { lappend ring_flops [list $x $y $inst] }
        default { error "[$inst getName] has no clock from a port" }
    }
}
puts "Scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"

# Order the core flops in seven strips
# Strips run north from the south edge, and each one snakes across its own width.
set core_chains 7
set sorted [lsort -integer -index 0 $core_flops]
set length [expr {int(ceil([llength $sorted] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set rows [dict create]
    foreach flop [lsort -integer -index 1 $strip] { dict lappend rows [expr {[lindex $flop 1] / 2700}] $flop }
    set order {}
    set east 0
    foreach {key row} $rows {
        set row [lsort -integer -index 0 $row]
        if {$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    lappend chains [lmap flop $order { lindex $flop 2 }]
}
lappend chains [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ring_flops]] { lindex $flop 2 }]

# Stitch each chain
# A chain never ends on a synchronizer's first stage, because the scan_out gate would then read a crossing.
# SDFH has only QN, so every stage inverts the data on its way.
set scan_enable [$db_block findNet scan_en]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { error "chain $chain is empty" }
    set last [expr {[llength $flops] - 1}]
    if {[regexp {_sync\.first_stage} [[lindex $flops $last] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set input [$db_block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block "scan_in\[$chain\]"]
        $input connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [net_of [$flop findITerm QN] "scan_chain_${chain}_[$flop getId]"]
    }

    # Drive scan_out from the tail through an AND gate with scan_en
    set output [$db_block findBTerm "scan_out\[$chain\]"]
    set out_net [$output getNet]
    foreach driver [$out_net getITerms] {
        if {![$driver isOutputSignal]} continue
        set tie [$driver getInst]
        $driver disconnect
        set used 0
        foreach pin [$tie getITerms] { if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set gate [odb::dbInst_create $db_block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $out_net
    set box [$output getBBox]
    set core [$db_block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "Chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
global_connect

# Save
write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
write_verilog $build/scan_stitch.v
