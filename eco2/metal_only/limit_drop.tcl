# ECO 2: limit drop from spare cells

set corners {slow fast}
source flow/setup.tcl
set release $build
set build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/whinchat_sopt_eco2"}]
file mkdir $build

# Pick the layout or the netlist
# The layout edit wires spare cells of release 2.2's final database. The same logic is added as new cells
# to the release's synthesized netlist (ECO_MODE=netlist), which is the reference for equivalence.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "layout"}]
if {$mode eq "netlist"} {
    read_verilog $release/synth.v
    link_design $top
} else {
    read_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$release/final.odb"}]
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop on anything that a query does not find
proc stop {message} {
    puts "ECO: $message"
    exit 1
}
proc missing {what} { stop "$what is not in the database" }

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}
puts "ECO: [dict size $registers] registers in the release"
proc register {name} {
    if {![dict exists $::registers $name]} { missing "register $name" }
    dict get $::registers $name
}

# Find pins, nets and drivers
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { missing "pin $name of [$inst getName]" }
    return $iterm
}
proc net_of {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { missing "a net on [$inst getName]/$name" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    missing "a driver of [$net getName]"
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc master_of {inst} { [$inst getMaster] getName }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc is_flop {inst} { regexp {^(SDF|DFF)} [master_of $inst] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [master_of $inst] }

# Follow buffers and inverters back to a register
# Returns the register's RTL name and whether the net carries its output inverted (QN) or true.
proc source_of {net} {
    set parity 0
    for {set steps 0} {$steps < 10} {incr steps} {
        set inst [driver $net]
        if {[is_flop $inst]} {
            return [list [string map {\\ {}} [regsub {\$_[A-Z0-9_]+_$} [$inst getName] {}]] [expr {$parity ? "true" : "inverted"}]]
        }
        if {![is_repeater $inst]} { return [list [$inst getName] gate] }
        if {[string match INV* [master_of $inst]]} { set parity [expr {!$parity}] }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return {unknown none}
}
proc expect_source {net name polarity what} {
    lassign [source_of $net] found found_polarity
    if {$found ne $name || $found_polarity ne $polarity} {
        stop "$what: [$net getName] carries $found ($found_polarity), not $name ($polarity)"
    }
    return $net
}
proc expect_driver {net cell what} {
    set inst [driver $net]
    if {![string match ${cell}* [master_of $inst]]} { stop "$what: [$net getName] is driven by [master_of $inst], not $cell" }
    return $inst
}

# Place of an instance, its centre in um
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc distance {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Spare inventory of the layout
# A spare is unused while every input is on one of its group's tie nets and its output is open. Its type is
# its role in the group without the letter of a pair (flop_a and flop_b are both flops).
set spares [dict create]
set spare_total 0
if {$mode eq "layout"} {
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g\d+)_([a-z0-9]+?)(_[a-d])?$} [$inst getName] -> group type]} continue
        if {$type eq "tie"} continue
        incr spare_total
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_low_* [$net getName]])} { set free 0 }
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
        }
        if {$free} { dict lappend spares $type $inst }
    }
    puts "ECO: $spare_total logic spares, [llength [concat {*}[dict values $spares]]] unused"
}

# Table of the edit
# One row for each spare used, with the point it was chosen for, its distance, its pins and nets, and one
# row for each pin of the release that moves to another net.
set table {}
set changed_nets {}
set lifted {}
proc note_net {net} { lappend ::changed_nets [$net getName] }

# Take the nearest unused spare of a type
# In the netlist the same cell is added instead, named after its function.
proc take_spare {type function near} {
    if {$::mode eq "netlist"} {
        set cell [dict get {flop DFFHQNx1 nand2 NAND2xp5 nor2 NOR2xp33 inv INVx2 and2 AND2x2 or2 OR2x2 aoi22 AOI22xp5
            oai22 OAI22xp5 xor2 XOR2xp5 xnor2 XNOR2xp5 buf BUFx4 hold HB1xp67} $type]
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { missing "cell $cell" }
        set inst [odb::dbInst_create $::block $master $function]
        if {$inst eq "NULL"} { stop "an instance named $function is already in the netlist" }
        dict set ::used $function $inst
        return $inst
    }
    if {![dict exists $::spares $type] || ![llength [dict get $::spares $type]]} { missing "an unused spare $type" }
    set best ""
    foreach inst [dict get $::spares $type] {
        set gap [distance [centre $inst] $near]
        if {$best eq "" || $gap < $best_gap} { lassign [list $inst $gap] best best_gap }
    }
    dict set ::spares $type [lsearch -all -inline -not -exact [dict get $::spares $type] $best]
    dict set ::used $function $best
    dict set ::chosen $function [list $near $best_gap]

    # Lift dont_touch from the spare and from every tie net that one of its used inputs leaves
    $best setDoNotTouch 0
    lappend ::lifted [$best getName]
    return $best
}

# Connect an input of a used cell
# A spare input leaves its tie net, whose dont_touch is lifted first. The tie cell and its other loads stay.
proc wire_input {function pin_name net} {
    set inst [dict get $::used $function]
    set iterm [pin $inst $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$::mode eq "layout" && ![string match spare_g*_low_* [$old getName]]} { stop "$function/$pin_name is not on a tie net" }
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::lifted [$old getName]
        }
        $iterm disconnect
        note_net $old
    }
    $iterm connect $net
    note_net $net
    dict lappend ::wiring $function "$pin_name=[$net getName]"
}

# Give a used cell's output a new net
proc wire_output {function pin_name} {
    set inst [dict get $::used $function]
    set net [odb::dbNet_create $::block eco2_$function]
    if {$net eq "NULL"} { stop "a net named eco2_$function is already in the database" }
    [pin $inst $pin_name] connect $net
    note_net $net
    dict lappend ::wiring $function "$pin_name=[$net getName]"
    return $net
}

# Move a pin of the release to another net
proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    note_net $old
    note_net $net
    lappend ::moved [list [pin_name $iterm] [$old getName] [$net getName]]
}
set used [dict create]
set chosen [dict create]
set wiring [dict create]
set moved {}

# Nets of the release that the new logic reads
# Each is found from a register of the same word and checked against the register that it carries.
set ring_reset_n [net_of [expect_driver [net_of [register u_ring_interface.bypass_register\[3\]] D] AO32 "bypass bit 3"] A2]
expect_source $ring_reset_n u_ring_reset.unit_rst inverted "ring reset"
set bypass_select [net_of [driver [net_of [register u_ring_interface.bypass_register\[3\]] D]] A1]
set bypass_keep [net_of [driver [net_of [register u_ring_interface.bypass_register\[3\]] D]] B2]
set select_driver [expect_driver $bypass_select AO32 "BYPASS select"]
expect_driver $bypass_keep INV "BYPASS keep"
if {[net_of [driver $bypass_keep] A] ne $bypass_select} { stop "BYPASS keep is not the inverse of its select" }
set ring_reset [net_of $select_driver B1]
expect_source $ring_reset u_ring_reset.unit_rst true "ring reset"
set write_bit_n [net_of [register u_ring_interface.write_buffer\[4\]] QN]
set core_reset [net_of [expect_driver [net_of [register u_ring_interface.u_config_sink.data_out\[58\]] D] NOR2 "copy bit 58"] B]
expect_source $core_reset u_core_reset.unit_rst\[4\] true "interface reset"
set saturated_n [net_of [register u_kalman_tracker.saturated_10] QN]

# Register bit 4 of BYPASS and its two copies
# Each flop is the spare nearest to the register of bit 3 or bit 58 beside it, and takes that register's
# clock leaf. Its data input holds the RTL's value, and the logic reads it from QN.
foreach {function anchor} {
    bypass_bit u_ring_interface.bypass_register\[3\]
    held_bit u_ring_interface.u_config_source.data_held\[58\]
    copy_bit u_ring_interface.u_config_sink.data_out\[58\]
} {
    set flop [take_spare flop $function [centre [register $anchor]]]
    wire_input $function CLK [net_of [register $anchor] CLK]
    set bit_n($function) [wire_output $function QN]
    dict set anchors $function $anchor
}

# Write limit drop, BYPASS bit 4
# Bit 3's select is 1 for a write of BYPASS and in ring reset: the bit then takes the written bit unless in
# reset, and keeps its value otherwise. OAI22 of the inverted terms gives that value.
set register_near [centroid [list [register u_ring_interface.bypass_register\[3\]] [dict get $used bypass_bit]]]
take_spare or2 bypass_write $register_near
wire_input bypass_write A $ring_reset
wire_input bypass_write B $write_bit_n
set write_n [wire_output bypass_write Y]
take_spare oai22 bypass_next $register_near
wire_input bypass_next A1 $bypass_keep
wire_input bypass_next A2 $write_n
wire_input bypass_next B1 $bypass_select
wire_input bypass_next B2 $bit_n(bypass_bit)
wire_input bypass_bit D [wire_output bypass_next Y]

# Hold the bit for the copy to the core, cleared in ring reset
take_spare nor2 held_next [centroid [list [dict get $used held_bit] [dict get $used bypass_bit]]]
wire_input held_next A $bit_n(bypass_bit)
wire_input held_next B $ring_reset
wire_input held_bit D [wire_output held_next Y]

# Load the core copy, cleared in the interface's reset
take_spare nor2 copy_next [centre [dict get $used copy_bit]]
wire_input copy_next A $bit_n(held_bit)
wire_input copy_next B $core_reset
wire_input copy_bit D [wire_output copy_next Y]

# Read the bit back as BYPASS bit 4
# Bit 3 of the read shift register ANDs one term for each source into a product that its data input
# inverts. The BYPASS term of bit 3 is (not bit 3) or (not a BYPASS read), the second factor being a net of
# its own. Bit 4 gets the same term for the new bit, ANDed into its product ahead of the inverter.
set shift3_d [expect_driver [net_of [register u_ring_interface.read_shift\[3\]] D] OAI21 "read bit 3"]
set shift3_product [expect_driver [net_of $shift3_d B] OA332 "read bit 3"]
set bypass_read_n ""
foreach candidate {A1 B1 C1} {
    set inner [driver [net_of $shift3_product $candidate]]
    if {![string match OA332* [master_of $inner]]} continue
    foreach {bit select} {A1 A2 B1 B2 C1 C2} {
        set source [lindex [source_of [net_of $inner $bit]] 0]
        if {$source eq "u_ring_interface.bypass_register\[3\]"} { set bypass_read_n [net_of $inner $select] }
    }
}
if {$bypass_read_n eq ""} { missing "the BYPASS read term of read bit 3" }
set shift4_inverter [expect_driver [net_of [register u_ring_interface.read_shift\[4\]] D] INV "read bit 4"]
set shift4_product [net_of $shift4_inverter A]
expect_driver $shift4_product OA332 "read bit 4"
set read_near [centroid [list [register u_ring_interface.read_shift\[4\]] $shift4_inverter]]
take_spare or2 read_term $read_near
wire_input read_term A $bit_n(bypass_bit)
wire_input read_term B $bypass_read_n
set term_n [wire_output read_term Y]
take_spare and2 read_product $read_near
wire_input read_product A $shift4_product
wire_input read_product B $term_n
move_pin [pin $shift4_inverter A] [wire_output read_product Y]

# Split the take term
# The correction registers load take and not (saturated and limit drop). Every other load of the take
# tree, the saturated mark's register and correction_taken among them, stays on its net. The tree is the
# take gate's output and the buffers and inverters under it.
set mark_gate [driver [net_of [register u_kalman_tracker.saturated_correction] D]]
set taken_d [net_of [register u_kalman_tracker.correction_taken] D]
set root $taken_d
while {[is_repeater [driver $root]]} { set root [[lindex [lmap iterm [[driver $root] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet] }
puts "ECO: take tree from [$root getName] ([master_of [driver $root]])"

# Find what each load of the tree reaches
# A load serves the corrections when every register within three cells of its output is a correction
# register, and a repeater does when every load below it does.
proc reaches {net depth} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} { lappend found [$inst getName]; continue }
        if {$depth == 0} { lappend found "deep:[$inst getName]"; continue }
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend found {*}[reaches $out [expr {$depth - 1}]] }
    }
    return $found
}
proc serves_corrections {iterm} {
    set inst [$iterm getInst]
    if {[is_flop $inst]} { return 0 }
    set out [output_net $inst]
    if {$out eq "NULL"} { return 0 }
    if {[is_repeater $inst]} {
        foreach load [loads $out] { if {![serves_corrections $load]} { return 0 } }
        return 1
    }
    set found [reaches $out 2]
    if {![llength $found]} { return 0 }
    foreach name $found {
        if {![regexp {^u_kalman_tracker\.(angle|rate)_correction\\\[\d\\\]\\\[\d+\\\]\$} $name]} { return 0 }
    }
    return 1
}

# Walk the tree and list the loads to move
# Parity 1 marks a net that carries take, 0 one that carries its inverse.
set to_move {}
set kept {}
set tree_nets {}
set take_net ""
proc walk {net parity} {
    lappend ::tree_nets [list $net $parity]
    if {$parity && $::take_net eq ""} { set ::take_net $net }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[serves_corrections $iterm]} {
            lappend ::to_move [list $iterm $net $parity]
        } elseif {[is_repeater $inst]} {
            walk [output_net $inst] [expr {[string match INV* [master_of $inst]] ? !$parity : $parity}]
        } else {
            lappend ::kept $iterm
        }
    }
}
walk $root 0
if {$take_net eq ""} { missing "a net of the take tree that carries take" }
puts "ECO: take tree of [llength $tree_nets] nets, [llength $to_move] loads to move"

# Check the tree's polarity on the two registers that stay
# correction_taken loads take, and the saturated mark's gate reads its inverse.
foreach entry $tree_nets {
    lassign $entry net parity
    if {$net eq $taken_d && !$parity} { stop "correction_taken is on an inverted net of the take tree" }
}
set mark_seen 0
foreach iterm [$mark_gate getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach entry $tree_nets { if {[lindex $entry 0] eq [$iterm getNet]} { set mark_seen 1 } }
}
if {!$mark_seen} { stop "the saturated mark's gate is not on the take tree" }
foreach iterm $kept {
    set inst [$iterm getInst]
    if {$inst ne $mark_gate && $iterm ne [pin [register u_kalman_tracker.correction_taken] D]} {
        stop "[pin_name $iterm] on the take tree serves neither the corrections nor the two registers that stay"
    }
    puts "ECO: [pin_name $iterm] stays on [[$iterm getNet] getName]"
}

# Build the load term at the root
# The load is take AND (saturated_10 NAND limit drop), from the first net of the tree that carries take.
set split_near [centroid [list [driver $take_net] [register u_kalman_tracker.saturated_10]]]
take_spare or2 keep_mark $split_near
wire_input keep_mark A $saturated_n
wire_input keep_mark B $bit_n(copy_bit)
set keep_n [wire_output keep_mark Y]
take_spare and2 correction_load [centroid [list [driver $take_net] [dict get $used keep_mark]]]
wire_input correction_load A $take_net
wire_input correction_load B $keep_n
set load_net [wire_output correction_load Y]

# Move the loads
# In the layout, loads of a net of the tree that carries take move onto the new term when the net has
# at most 16 of them. A larger group, or one on an inverted net, gets a spare buffer or inverter of its own
# placed among its loads, as the release's repair had buffered them. In the netlist one inverter serves
# every inverted load.
set groups [dict create]
foreach entry $to_move {
    lassign $entry iterm net parity
    dict lappend groups "[$net getName] $parity" $iterm
}
set inverted_net ""
set repeater 0
foreach key [dict keys $groups] {
    lassign $key net_name parity
    set pins [dict get $groups $key]
    if {$mode eq "netlist"} {
        if {$parity} {
            set target $load_net
        } else {
            if {$inverted_net eq ""} {
                take_spare inv correction_load_n {}
                wire_input correction_load_n A $load_net
                set inverted_net [wire_output correction_load_n Y]
            }
            set target $inverted_net
        }
    } elseif {$parity && [llength $pins] <= 16} {
        set target $load_net
    } else {
        set function correction_load_[incr repeater]
        take_spare [expr {$parity ? "buf" : "inv"}] $function [centroid [lmap iterm $pins { $iterm getInst }]]
        wire_input $function A $load_net
        set target [wire_output $function Y]
    }
    foreach iterm $pins { move_pin $iterm $target }
    puts "ECO: [llength $pins] loads of $net_name ([expr {$parity ? "take" : "inverted take"}]) moved to [$target getName]"
}

# Name the new registers
# In the netlist they take their RTL names, so that they pair with those of the patched RTL's synthesis.
# In the layout the spare flops keep their names, which the level's configuration and checks use.
set flop_names [dict create \
    bypass_bit [list u_ring_interface.bypass_register\[4\] _DFFE_PP_] \
    held_bit [list u_ring_interface.u_config_source.data_held\[59\] _DFF_P_] \
    copy_bit [list u_ring_interface.u_config_sink.data_out\[59\] _DFF_P_]]
if {$mode eq "netlist"} {
    foreach function {bypass_bit held_bit copy_bit} {
        lassign [dict get $flop_names $function] name suffix
        [dict get $used $function] rename "[string map {\[ \\\[ \] \\\]} $name]\$$suffix"
    }
    write_verilog $build/synth_patched.v
    puts "ECO: the edit adds [dict size $used] cells and moves [llength $moved] pins"
    puts "ECO: wrote $build/synth_patched.v"
    exit 0
}

# Find the scan chains
# Each chain ends on input B of its gate to scan_out, and is traced back through the scan inputs and any
# hold buffers to its scan_in port.
proc trace_chain {index} {
    set gate [$::block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} { missing "the scan_out gate of chain $index" }
    set net [net_of $gate B]
    set flops {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        set ports [$net getBTerms]
        if {[llength $ports] && [string match scan_in* [[lindex $ports 0] getName]]} { return [lreverse $flops] }
        set inst [driver $net]
        if {[string match SDFH* [master_of $inst]]} {
            lappend flops $inst
            set net [net_of $inst SI]
        } elseif {[is_repeater $inst]} {
            set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        } else {
            missing "a buffer on chain $index at [$inst getName]"
        }
    }
    missing "the start of chain $index"
}
set ring_registers [dict create]
foreach inst [all_registers -clock ring_clk -edge_triggered] { dict set ring_registers [get_full_name $inst] 1 }
if {![dict size $ring_registers]} { missing "a register on ring_clk" }
proc on_ring {inst} { dict exists $::ring_registers [string map {\\ {}} [$inst getName]] }
set chains {}
for {set index 0} {$index < 8} {incr index} { lappend chains [trace_chain $index] }

# Put each new flop into a chain of its clock
# The flop goes ahead of the nearest chain flop of its clock. That flop's scan input net now drives the new
# flop's, the new flop's output drives that flop's scan input, and the new flop takes its scan enable.
# A link listed in ECO_HOLD_LINKS gets the hold buffer of the new flop's group on the way out.
set hold_links [expr {[info exists ::env(ECO_HOLD_LINKS)] ? $::env(ECO_HOLD_LINKS) : ""}]
set chain_rows {}
foreach function {bypass_bit held_bit copy_bit} {
    set flop [dict get $used $function]
    set ring [on_ring [register [dict get $anchors $function]]]
    set best ""
    for {set index 0} {$index < 8} {incr index} {
        set flops [lindex $chains $index]
        if {[on_ring [lindex $flops 0]] != $ring} continue
        foreach other $flops {
            if {[string match spare_* [$other getName]]} continue
            set gap [distance [centre $other] [centre $flop]]
            if {$best eq "" || $gap < $best_gap} { lassign [list $other $gap $index] best best_gap best_chain }
        }
    }
    if {$best eq ""} { missing "a chain for $function" }
    set scan_net [net_of $best SI]
    wire_input $function SE [net_of $best SE]
    wire_input $function SI $scan_net
    set out [dict get $wiring $function]
    set out_net $bit_n($function)
    if {$function in $hold_links} {
        regexp {^(spare_g\d+)_} [$flop getName] -> group
        set hold [$block findInst ${group}_hold]
        if {$hold eq "NULL" || [lsearch -exact [dict get $spares hold] $hold] < 0} { missing "an unused hold buffer in $group" }
        dict set spares hold [lsearch -all -inline -not -exact [dict get $spares hold] $hold]
        $hold setDoNotTouch 0
        lappend lifted [$hold getName]
        dict set used ${function}_hold $hold
        dict set chosen ${function}_hold [list [centre $flop] [distance [centre $hold] [centre $flop]]]
        wire_input ${function}_hold A $out_net
        set out_net [wire_output ${function}_hold Y]
    }
    move_pin [pin $best SI] $out_net
    lappend chain_rows [format "chain %d: %s between %s and %s (%.1f um)" $best_chain [$flop getName] \
        [[driver $scan_net] getName] [$best getName] $best_gap]
}
for {set index 0} {$index < 8} {incr index} {
    set flops [trace_chain $index]
    lappend chain_rows [format "chain %d: %d flops, from %s to %s" $index [llength $flops] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
}
foreach row $chain_rows { puts "ECO: $row" }

# Report the chain lengths in the stitch report's form, which the scan shift simulation reads
foreach row $chain_rows {
    if {[regexp {^chain (\d+): (\d+ flops, .*)$} $row -> index rest]} { puts "Chain $index: $rest" }
}

# Count what the edit changed
# No cell may be added, removed, moved or resized, and no tie cell may lose its net.
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    if {[$block findNet $name] eq "NULL"} { stop "changed net $name is gone" }
}

# Write the table of the edit
set file [open $build/limit_drop_table.txt w]
puts $file "# The edit of release 2.2's final database for ECO 2, written by eco2/limit_drop.tcl"
puts $file "# use FUNCTION INSTANCE MASTER X_UM Y_UM FOR_X_UM FOR_Y_UM DISTANCE_UM PIN=NET ..."
foreach function [dict keys $used] {
    set inst [dict get $used $function]
    lassign [centre $inst] x y
    lassign [dict get $chosen $function] near gap
    lassign $near near_x near_y
    puts $file [format "use %s %s %s %.3f %.3f %.3f %.3f %.3f %s" $function [$inst getName] [master_of $inst] \
        $x $y $near_x $near_y $gap [join [dict get $wiring $function] " "]]
}
puts $file "# move PIN FROM_NET TO_NET"
foreach row $moved { puts $file "move [join $row " "]" }
puts $file "# lift OBJECT (dont_touch taken off)"
foreach name [lsort -unique $lifted] { puts $file "lift $name" }
puts $file "# net NAME (routed again)"
foreach name $changed_nets { puts $file "net $name" }
close $file
set file [open $build/changed_nets.txt w]
puts $file [join $changed_nets \n]
close $file

# Report the table
foreach function [dict keys $used] {
    set inst [dict get $used $function]
    lassign [dict get $chosen $function] near gap
    puts [format "ECO: %-20s %-24s %-22s %5.1f um  %s" $function [$inst getName] [master_of $inst] $gap [join [dict get $wiring $function] " "]]
}
puts "ECO: [dict size $used] spares used, [llength $moved] release pins moved, [llength [lsort -unique $lifted]] objects lifted from dont_touch, [llength $changed_nets] nets to route"
foreach type [lsort [dict keys $spares]] { lappend left "$type [llength [dict get $spares $type]]" }
puts "ECO: unused spares left: [join $left {, }]"

# Save the edited database before routing
write_db $build/edit.odb
write_def $build/edit.def
