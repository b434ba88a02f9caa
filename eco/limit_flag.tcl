# ECO 1: tracking-limit flag

set corners {slow fast}
source flow/setup.tcl
set release $build
set build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/whinchat_sopt_eco1"}]
file mkdir $build

# Pick the layout or the netlist
# The same edit patches the release's synthesized netlist (ECO_MODE=netlist), which is then the reference
# that the routed layout is proved against, and the release's final layout (the default).
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "layout"}]
if {$mode eq "netlist"} {
    read_verilog $release/synth.v
    link_design $top
    set flop_cell DFFHQNx1_ASAP7_75t_L
} else {
    read_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$release/final.odb"}]
    set flop_cell SDFHx1_ASAP7_75t_L
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {$mode eq "layout"} {
    set_routing_layers -signal $signal_layers -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}
set block [ord::get_db_block]

# Stop on anything that a query does not find
proc stop {message} {
    puts "ECO: $message"
    exit 1
}
proc missing {what} { stop "$what is not in the database" }

# Index the registers by their RTL names
# A register's instance carries the mapped cell's suffix ($_DFF_P_, $_DFFE_PP_, ...), and brackets are escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers [string map {\\ {}} $base] $inst
    }
}
puts "ECO: [dict size $registers] registers in the release"
proc register {name} {
    if {![dict exists $::registers $name]} { missing "register $name" }
    dict get $::registers $name
}

# Find pins and nets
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

# The scan flops have only an inverted output, so each register is read from QN
# A release register is read through a small cell of its own, hung where one more load slows its existing
# paths least: on QN, or on the output of a buffer or inverter that QN drives, whichever net has the most
# loads. The tap is a buffer on an inverted net and an inverter on a true one, so it always gives QN.
set taps [dict create]
proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc inverted {name} {
    if {[dict exists $::new_flops $name]} { return [net_of [register $name] QN] }
    if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
    set flop [register $name]
    set best [net_of $flop QN]
    set best_inverted 1
    set best_driver $flop
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(INV|BUF)x} $master -> kind]} continue
        set output [lmap term [$cell getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }]
        if {[llength $output] != 1 || [lindex $output 0] eq "NULL"} continue
        set output [lindex $output 0]
        if {[load_count $output] > [load_count $best]} {
            set best $output
            set best_inverted [expr {$kind eq "BUF"}]
            set best_driver $cell
        }
    }
    set tap_cell [expr {$best_inverted ? "BUFx2_ASAP7_75t_L" : "INVx1_ASAP7_75t_L"}]
    set tap [add_cell eco1_tap_[string map {. _ \[ _ \] {}} $name] $tap_cell [$best_driver getName] [list A $best] Y]
    dict set ::taps $name $tap
    return $tap
}

# Add a cell at the place of an existing one, its output on a new net
set added {}
set changed_nets {}
proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { missing "cell $name" }
    return $master
}
proc add_cell {name cell near inputs {output ""}} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    if {$inst eq "NULL"} { stop "an instance named $name is already in the database" }
    if {$::mode eq "layout"} {
        $inst setLocation {*}[[register_or_inst $near] getLocation]
        $inst setPlacementStatus PLACED
    }
    foreach {pin net} $inputs {
        [pin $inst $pin] connect $net
        lappend ::changed_nets $net
    }
    lappend ::added $inst
    if {$output eq ""} { return $inst }
    set net [odb::dbNet_create $::block eco1_[string map {. _ \[ _ \] _ \\ {} $ {}} $name]]
    [pin $inst $output] connect $net
    lappend ::changed_nets $net
    return $net
}
proc register_or_inst {near} {
    if {[dict exists $::registers $near]} { return [dict get $::registers $near] }
    set inst [$::block findInst $near]
    if {$inst eq "NULL"} { missing "instance $near" }
    return $inst
}

# Find the registers of the ring clock
# A new flop takes the clock of the register beside it.
set ring_registers [dict create]
foreach inst [all_registers -clock ring_clk -edge_triggered] { dict set ring_registers [get_full_name $inst] 1 }
if {![dict size $ring_registers]} { missing "a register on ring_clk" }

# Add a scan flop beside a register of the same clock gate
# The new flop takes the clock leaf and the scan enable of that register, and gets its data input and its
# scan input later, once the logic in front of it is built.
set new_flops [dict create]
proc add_flop {name suffix beside} {
    set anchor [register $beside]
    set escaped [string map {\[ \\\[ \] \\\]} $name]\$$suffix
    set inputs [list CLK [net_of $anchor CLK]]
    if {$::mode eq "layout"} { lappend inputs SE [net_of $anchor SE] }
    set output [add_cell $escaped $::flop_cell $beside $inputs QN]
    set inst [$::block findInst $escaped]
    dict set ::new_flops $name $inst
    dict set ::registers $name $inst
    if {[dict exists $::ring_registers [string map {\\ {}} [$anchor getName]]]} { dict set ::ring_registers $name 1 }
    return $inst
}
proc connect_data {name net} {
    [pin [dict get $::new_flops $name] D] connect $net
    lappend ::changed_nets $net
}

# Snapshot the release's placement
# Every release cell is locked while the new cells are legalized, and gets its own status back after.
set release_status [dict create]
set release_place [dict create]
foreach inst [$block getInsts] {
    dict set release_status [$inst getName] [$inst getPlacementStatus]
    dict set release_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc legalize_new {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::release_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[dict exists $::release_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $::release_status [$inst getName]]
        }
    }
    check_placement
}

# Take the fill out and start incremental global routing
if {$mode eq "layout"} {
    remove_fillers
    global_route -start_incremental
}

# Add the new registers
add_flop u_kalman_tracker.saturated_8 _DFF_P_ u_kalman_tracker.code_8\[0\]
add_flop u_kalman_tracker.saturated_9 _DFF_P_ u_kalman_tracker.code_9\[0\]
add_flop u_kalman_tracker.saturated_10 _DFF_P_ u_kalman_tracker.code_10\[0\]
add_flop u_kalman_tracker.saturated_correction _DFF_P_ u_kalman_tracker.counted_10
add_flop u_kalman_tracker.status_limit _DFFE_PP_ u_kalman_tracker.status_tracking
add_flop u_ring_interface.bypass_register\[3\] _DFFE_PP_ u_ring_interface.bypass_register\[2\]
add_flop u_ring_interface.u_config_source.data_held\[58\] _DFF_P_ u_ring_interface.u_config_source.data_held\[57\]
add_flop u_ring_interface.u_config_sink.data_out\[58\] _DFF_P_ u_ring_interface.u_config_sink.data_out\[57\]

# Saturated mark of the tracker, beside the scaled residual (cycle 8)
# A secant or tangent register holds a saturated entry when it reads +8191 or -8191. With QN bits q,
# +8191 is q13 = 1 and q12..q0 = 0, and -8191 is q13 = 0, q12..q1 = 1 and q0 = 0.
proc saturated_term {word} {
    set near u_kalman_tracker.${word}\[13\]
    for {set bit 0} {$bit < 14} {incr bit} { set q($bit) [inverted u_kalman_tracker.${word}\[$bit\]] }
    set prefix eco1_${word}
    set low_or [list]
    set low_and [list]
    foreach {first last} {12 9 8 5 4 1} {
        set bits {}
        for {set bit $first} {$bit >= $last} {incr bit -1} { lappend bits $q($bit) }
        set inputs [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]
        lappend low_or [add_cell ${prefix}_any_$first OR4x1_ASAP7_75t_L $near $inputs Y]
        lappend low_and [add_cell ${prefix}_all_$first AND4x1_ASAP7_75t_L $near $inputs Y]
    }
    set zeros [add_cell ${prefix}_zeros NOR3x1_ASAP7_75t_L $near [list A [lindex $low_or 0] B [lindex $low_or 1] C [lindex $low_or 2]] Y]
    set ones [add_cell ${prefix}_ones AND3x1_ASAP7_75t_L $near [list A [lindex $low_and 0] B [lindex $low_and 1] C [lindex $low_and 2]] Y]
    set negative [add_cell ${prefix}_negative INVx1_ASAP7_75t_L $near [list A $q(13)] Y]
    set middle [add_cell ${prefix}_middle AO22x1_ASAP7_75t_L $near [list A1 $q(13) A2 $zeros B1 $negative B2 $ones] Y]
    set odd [add_cell ${prefix}_odd INVx1_ASAP7_75t_L $near [list A $q(0)] Y]
    return [add_cell ${prefix}_saturated AND2x2_ASAP7_75t_L $near [list A $middle B $odd] Y]
}
set secant [saturated_term secant_value]
set tangent [saturated_term tangent_value]
connect_data u_kalman_tracker.saturated_8 \
    [add_cell eco1_saturated OR2x2_ASAP7_75t_L u_kalman_tracker.code_8\[0\] [list A $secant B $tangent] Y]

# Carry the mark beside the innovation and the gain products (cycles 9 and 10)
connect_data u_kalman_tracker.saturated_9 \
    [add_cell eco1_saturated_9_d INVx1_ASAP7_75t_L u_kalman_tracker.code_9\[0\] [list A [inverted u_kalman_tracker.saturated_8]] Y]
connect_data u_kalman_tracker.saturated_10 \
    [add_cell eco1_saturated_10_d INVx1_ASAP7_75t_L u_kalman_tracker.code_10\[0\] [list A [inverted u_kalman_tracker.saturated_9]] Y]

# Take the mark with the correction (cycle 11)
# The correction is taken when the window had a pair, tracking is enabled, neither hold nor clear is set
# and the tracker is out of reset. NOR3 of the three inverted outputs is counted, enabled and marked.
set tracker_reset_n [inverted u_core_reset.unit_rst\[3\]]
set hold_n [inverted u_ring_interface.u_config_sink.data_out\[56\]]
set clear_n [inverted u_ring_interface.u_config_sink.data_out\[57\]]
set near u_kalman_tracker.counted_10
set marked [add_cell eco1_correction_marked NOR3x1_ASAP7_75t_L $near [list \
    A [inverted u_kalman_tracker.counted_10] \
    B [inverted u_ring_interface.u_config_sink.data_out\[42\]] \
    C [inverted u_kalman_tracker.saturated_10]] Y]
connect_data u_kalman_tracker.saturated_correction \
    [add_cell eco1_correction_taken AND4x1_ASAP7_75t_L $near [list A $marked B $tracker_reset_n C $hold_n D $clear_n] Y]

# Set the flag when the angles take a marked correction
# The angle register takes the correction unless hold or clear is set. Reset and limit clear force 0.
set near u_kalman_tracker.status_tracking
set limit_clear_n [inverted u_ring_interface.u_config_sink.data_out\[58\]]
set blocked [add_cell eco1_limit_blocked NAND2x1_ASAP7_75t_L $near [list A $clear_n B $hold_n] Y]
set taken [add_cell eco1_limit_taken NOR2x1_ASAP7_75t_L $near [list A [inverted u_kalman_tracker.saturated_correction] B $blocked] Y]
set kept [add_cell eco1_limit_kept INVx1_ASAP7_75t_L $near [list A [inverted u_kalman_tracker.status_limit]] Y]
connect_data u_kalman_tracker.status_limit \
    [add_cell eco1_limit_next OA211x2_ASAP7_75t_L $near [list A1 $kept A2 $taken B $tracker_reset_n C $limit_clear_n] Y]

# Limit clear, BYPASS bit 3, in the ring's register file
# The register loads when the command names BYPASS (address 3), and a ring reset clears it.
set near u_ring_interface.bypass_register\[2\]
set ring_reset [add_cell eco1_ring_reset INVx1_ASAP7_75t_L $near [list A [inverted u_ring_reset.unit_rst]] Y]
set low_bits [add_cell eco1_bypass_low NOR2x1_ASAP7_75t_L $near \
    [list A [inverted u_ring_interface.address\[0\]] B [inverted u_ring_interface.address\[1\]]] Y]
set select [add_cell eco1_bypass_select AND2x2_ASAP7_75t_L $near [list A $low_bits B [inverted u_ring_interface.address\[2\]]] Y]
set keep [add_cell eco1_bypass_keep INVx1_ASAP7_75t_L $near [list A $select] Y]
set next_n [add_cell eco1_limit_clear_mux AO22x1_ASAP7_75t_L $near [list \
    A1 $select A2 [inverted u_ring_interface.write_buffer\[3\]] \
    B1 $keep B2 [inverted u_ring_interface.bypass_register\[3\]]] Y]
connect_data u_ring_interface.bypass_register\[3\] \
    [add_cell eco1_limit_clear_next NOR2x1_ASAP7_75t_L $near [list A $next_n B $ring_reset] Y]

# Copy limit clear to the core with the other registers
connect_data u_ring_interface.u_config_source.data_held\[58\] \
    [add_cell eco1_limit_clear_held NOR2x1_ASAP7_75t_L u_ring_interface.u_config_source.data_held\[57\] \
        [list A [inverted u_ring_interface.bypass_register\[3\]] B $ring_reset] Y]
set near u_ring_interface.u_config_sink.data_out\[57\]
set interface_reset [add_cell eco1_interface_reset INVx1_ASAP7_75t_L $near [list A [inverted u_core_reset.unit_rst\[4\]]] Y]
connect_data u_ring_interface.u_config_sink.data_out\[58\] \
    [add_cell eco1_limit_clear_shadow NOR2x1_ASAP7_75t_L $near \
        [list A [inverted u_ring_interface.u_config_source.data_held\[58\]] B $interface_reset] Y]

# Send the flag to the ring as STATUS bit 2
# Bit 2 of the held STATUS word was tied low. Its sink copy and the read multiplexer already carry it.
set held [register u_ring_interface.u_status_source.data_held\[2\]]
set tie_net [net_of $held D]
set ties {}
foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] }
}
if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
    missing "the tie cell on [$held getName]/D"
}
[pin $held D] disconnect
set removed {}
if {[load_count $tie_net] == 0} {
    lappend removed [[lindex $ties 0] getName]
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $tie_net
}
set status_reset [add_cell eco1_status_reset INVx1_ASAP7_75t_L u_ring_interface.u_status_source.data_held\[2\] \
    [list A [inverted u_core_reset.unit_rst\[4\]]] Y]
[pin $held D] connect [add_cell eco1_limit_held NOR2x1_ASAP7_75t_L u_ring_interface.u_status_source.data_held\[2\] \
    [list A [inverted u_kalman_tracker.status_limit] B $status_reset] Y]

# Read limit clear back as BYPASS bit 3
# A read of BYPASS snapshots bit 3 of the read shift register at byte 1 of an addressed frame. The release
# loads 0 there, so the new term is ORed into the existing data input: ring out of reset, a valid byte 1
# (armed, strobe high, count 1), command address 3 and limit clear set.
set shift [register u_ring_interface.read_shift\[3\]]
set old_data [net_of $shift D]
set near u_ring_interface.read_shift\[3\]
set count_one [add_cell eco1_read_count AND5x1_ASAP7_75t_L $near [list \
    A [inverted u_ring_reset.unit_rst] \
    B [inverted u_ring_interface.byte_count\[1\]] \
    C [inverted u_ring_interface.byte_count\[2\]] \
    D [inverted u_ring_interface.byte_count\[3\]] \
    E [inverted u_ring_interface.in_data_q\[2\]]] Y]
set byte_one [add_cell eco1_read_byte NOR3x1_ASAP7_75t_L $near [list \
    A [inverted u_ring_interface.armed] B [inverted u_ring_interface.in_frame_q] C [inverted u_ring_interface.byte_count\[0\]]] Y]
set bypass_set [add_cell eco1_read_bypass NOR3x1_ASAP7_75t_L $near [list \
    A [inverted u_ring_interface.in_data_q\[0\]] B [inverted u_ring_interface.in_data_q\[1\]] C [inverted u_ring_interface.bypass_register\[3\]]] Y]
set term [add_cell eco1_read_limit_clear AND3x1_ASAP7_75t_L $near [list A $count_one B $byte_one C $bypass_set] Y]
[pin $shift D] disconnect
[pin $shift D] connect [add_cell eco1_read_bit3 OR2x2_ASAP7_75t_L $near [list A $old_data B $term] Y]
lappend changed_nets $old_data

# Write the patched netlist, which needs no layout
if {$mode eq "netlist"} {
    write_verilog $build/synth_patched.v
    puts "ECO: the edit adds [llength $added] cells and removes [llength $removed] ($removed)"
    puts "ECO: wrote $build/synth_patched.v"
    exit 0
}

# Find the scan chains
# Each chain ends on input B of its gate to scan_out, and is traced back from there through the scan inputs
# and any hold buffers to its scan_in port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc trace_chain {index} {
    set gate [$::block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} { missing "the scan_out gate of chain $index" }
    set net [net_of $gate B]
    set flops {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        set ports [$net getBTerms]
        if {[llength $ports] && [string match scan_in* [[lindex $ports 0] getName]]} {
            return [list [lreverse $flops] $gate]
        }
        set iterm [driver_of $net]
        if {$iterm eq ""} { missing "a driver of [$net getName] on chain $index" }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            set net [net_of $inst SI]
        } else {
            set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
            if {[llength $inputs] != 1} { missing "a buffer on chain $index at [$inst getName]" }
            set net [[lindex $inputs 0] getNet]
        }
    }
    missing "the start of chain $index"
}
proc chain_clock {flops} {
    set ring 0
    foreach flop $flops { incr ring [dict exists $::ring_registers [string map {\\ {}} [$flop getName]]] }
    if {$ring == [llength $flops]} { return ring_clk }
    if {$ring == 0} { return core_clk }
    missing "a single clock on the chain of [[lindex $flops 0] getName]"
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Append the new flops to the shortest chain of their clock
# Ties go to the chain that ends nearest to the new flops. They are stitched from that end onward, each to
# the nearest flop left, and the chain's gate to scan_out then takes the last one.
set chains {}
for {set index 0} {$index < 8} {incr index} { lappend chains [trace_chain $index] }
foreach clock {core_clk ring_clk} {
    set joining [lmap name [dict keys $new_flops] { expr {[dict exists $ring_registers $name] == ($clock eq "ring_clk") ? [dict get $new_flops $name] : [continue]} }]
    set best -1
    for {set index 0} {$index < 8} {incr index} {
        lassign [lindex $chains $index] flops end_gate
        if {[chain_clock $flops] ne $clock} continue
        set length [llength $flops]
        set gap [distance [lindex $flops end] [lindex $joining 0]]
        if {$best < 0 || $length < $best_length || ($length == $best_length && $gap < $best_gap)} {
            lassign [list $index $length $gap] best best_length best_gap
        }
    }
    if {$best < 0} { missing "a chain on $clock" }
    lassign [lindex $chains $best] flops end_gate
    set previous [lindex $flops end]
    set scan_net [net_of $end_gate B]
    [pin $end_gate B] disconnect
    lappend changed_nets $scan_net
    while {[llength $joining]} {
        set nearest [lindex [lsort -integer -index 1 [lmap flop $joining { list $flop [distance $previous $flop] }]] 0 0]
        [pin $nearest SI] connect $scan_net
        set scan_net [net_of $nearest QN]
        set previous $nearest
        set joining [lsearch -all -inline -not -exact $joining $nearest]
    }
    [pin $end_gate B] connect $scan_net
    lappend changed_nets $scan_net
    puts "ECO: $clock flops appended to chain $best"
}

# Report the chains as stitched
for {set index 0} {$index < 8} {incr index} {
    lassign [trace_chain $index] flops
    set first [string map {\\ {}} [[lindex $flops 0] getName]]
    set last [string map {\\ {}} [[lindex $flops end] getName]]
    puts "Chain $index: [llength $flops] flops, from $first to $last"
}

# Legalize the new cells into the room of the removed fill
# Every release cell is locked, so only the new cells move.
legalize_new
global_connect
puts "ECO: the edit adds [llength $added] cells and removes [llength $removed] ($removed)"

# Route the new and changed nets
# Their old wires are destroyed, so the router takes them up again, and the rest keeps its wires.
set rerouted [lsort -unique [lmap net $changed_nets { $net getName }]]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $rerouted] nets to route"
global_route -end_incremental

# Repair only the new paths
# Every release cell and every net that the edit left alone are kept from repair, so repair can only size
# the new cells and buffer the new and changed nets. New paths must keep the hold margin that repair gave
# the release, so that none of them becomes the block's worst.
set hold_margin 15.0
estimate_parasitics -global_routing
set new_endpoints {}
foreach inst [list {*}[dict values $new_flops] [register u_ring_interface.read_shift\[3\]] [register u_ring_interface.u_status_source.data_held\[2\]]] {
    foreach name {D SI} {
        set pins [get_pins -quiet [$inst getName]/$name]
        if {![llength $pins]} { missing "the timing pin [$inst getName]/$name" }
        lappend new_endpoints {*}$pins
    }
}
proc new_path_slack {side} {
    set worst 1e9
    foreach pin $::new_endpoints {
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set setup_new [new_path_slack max]
set hold_new [new_path_slack min]
puts [format "ECO: new paths at global route: setup %.1f ps, hold %.1f ps" $setup_new $hold_new]
if {$setup_new < 0 || $hold_new < $hold_margin} {
    set kept {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_status [$inst getName]] && ![$inst isDoNotTouch]} { lappend kept $inst }
    }
    foreach net [$block getNets] {
        if {[lsearch -exact -sorted $rerouted [$net getName]] < 0 && ![$net isDoNotTouch]} { lappend kept $net }
    }
    foreach object $kept { $object setDoNotTouch 1 }
    global_route -start_incremental
    if {$setup_new < 0} { repair_timing -setup }
    if {$hold_new < $hold_margin} { repair_timing -hold -hold_margin $hold_margin }
    legalize_new
    global_connect
    global_route -end_incremental
    foreach object $kept { $object setDoNotTouch 0 }
    puts [format "ECO: new paths after repair: setup %.1f ps, hold %.1f ps" [new_path_slack max] [new_path_slack min]]
} else {
    puts "ECO: no repair needed on the new paths"
}

# Restore the fill and route in detail
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# Count what the edit changed
# A release cell counts as moved when its place or orientation differs, and as resized when its cell does.
# Fill is counted apart, because it is taken out and put back around the new cells.
set moved 0
set resized 0
set gone {logic 0 fill 0}
set fresh {logic 0 fill 0}
foreach name [dict keys $release_place] {
    set kind [expr {[string match FILLER* $name] ? "fill" : "logic"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { dict incr gone $kind; continue }
    if {$kind eq "fill"} continue
    lassign [dict get $release_place $name] x y orient cell
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
    if {[[$inst getMaster] getName] ne $cell} { incr resized }
}
foreach inst [$block getInsts] {
    if {![dict exists $release_place [$inst getName]]} {
        dict incr fresh [expr {[string match FILLER* [$inst getName]] ? "fill" : "logic"}]
    }
}
puts "ECO: release cells moved $moved, resized $resized, removed [dict get $gone logic] ($removed)"
puts "ECO: cells added [dict get $fresh logic], of them [dict size $new_flops] flops and [expr {[llength [get_cells hold*]] > 0 ? [llength [lmap inst [$block getInsts] { expr {[dict exists $release_place [$inst getName]] || ![string match hold* [$inst getName]] ? [continue] : 1} }]] : 0}] hold buffers"
puts "ECO: fill cells removed [dict get $gone fill], added [dict get $fresh fill], the rest kept by name"
puts "ECO: nets routed again or new [llength $rerouted]"

# Save the final layout
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report the final timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
puts [format "ECO: new paths as routed: setup %.1f ps, hold %.1f ps" [new_path_slack max] [new_path_slack min]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -through [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] -path_delay max -format end -group_path_count 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
