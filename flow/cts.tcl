# Clock tree

set corners {slow fast}
source flow/setup.tcl
read_db $build/place_detail.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Price the clock wires on M5
# The kit prices every wire at the lower layers' 51 ohm/um, and the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# Make the clock gates strong and fast
# The RTL's gates are the weakest RVT cells, and each drives a whole register group. They are swapped
# for the SLVT cell of four times the drive, which has the same pins.
set db [ord::get_db]
set swaps {ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_SL}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swaps $name]} continue
    $inst swapMaster [$db findMaster [dict get $swaps $name]]
    incr swapped
}
puts "Swapped $swapped clock gates"

# Split the clock gates of wide register groups
# A gate whose registers spread over more than 30 um is copied, one copy for each strip of its registers
# ordered along the longer side, so that no branch behind a gate has to cross the block.
set db_block [ord::get_db_block]
set span_limit [expr {[setting_or CTS_GATE_SPAN 30] * [$db_block getDbUnitsPerMicron]}]
set copies 0
foreach gate [$db_block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [$gate findITerm GCLK]
    set sinks {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
    }
    if {[llength $sinks] < 8} continue
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($width, $height)}]
    if {$span <= $span_limit} continue
    set parts [expr {int(ceil(double($span) / $span_limit))}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $group]} continue
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        if {$part == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $db_block $master "[$gate getName]_part$part"]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $db_block "[[$output getNet] getName]_part$part"]
            [$copy findITerm GCLK] connect $net
            foreach sink $group { [lindex $sink 2] disconnect; [lindex $sink 2] connect $net }
            incr copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts [format "Split %s: %d registers over %.1f um into %d gates" [$gate getName] [llength $sinks] [expr {$span / 1000.0}] $parts]
}
puts "Added $copies clock gate copies"
global_connect
detailed_placement

# Build the trees of core_clk and ring_clk
# Every register and SRAM sits behind one clock gate, so the builder balances the gated branches
# against each other from the gates' clock pins. The skew bound leaves a reserve for routing.
set tree_options [list -buf_list [setting_or CTS_BUF_LIST {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}] \
    -root_buf [setting_or CTS_ROOT_BUF BUFx16f_ASAP7_75t_SL] -max_skew 50]
foreach {name option} {CTS_CLUSTER_SIZE -sink_clustering_size CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter
        CTS_BUF_DISTANCE -distance_between_buffers CTS_MAX_SLEW -max_slew} {
    set value [setting_or $name ""]
    if {$value ne ""} { lappend tree_options $option $value }
}
puts "clock_tree_synthesis $tree_options"
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement

# Balance each SRAM against the registers
# A macro's branch has one gate and one clock pin pair, so it arrives early. Buffers are added right
# ahead of its clock pins until they are within 15 ps of the mean register arrival at the slow corner.
# Each buffer stands below the macro under its pin, and a buffer that leaves the pin further from the mean
# than it was is taken out again, because a buffer far from the pin once put a pin 73 ps late.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no arrival at [get_full_name $pin]" }
    return $late
}
set register_pins [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins]
set total 0.0
foreach pin $register_pins { set total [expr {$total + [late_arrival $pin]}] }
set mean [expr {$total / [llength $register_pins]}]
puts [format "Mean register clock arrival %.1f ps" $mean]
set index 0
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    lassign [[sta::sta_to_db_inst $macro] getLocation] x y
    # The tree may feed the read and write clock pins from different leaves, so each pin is balanced alone.
    foreach clock_pin [get_pins -of_objects $macro -filter "is_clock"] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        lassign [$iterm getAvgXY] found pin_x
        if {!$found} { error "no shape of [get_full_name $clock_pin]" }
        set added 0
        while {[set gap [expr {$mean - [late_arrival $clock_pin]}]] > 15.0 && $added < 8} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $clock_pin \
                -location [list [expr {$pin_x / 1000.0}] [expr {$y / 1000.0 - 1.0}]] \
                -buffer_name sram_clock_delay_$index -net_name sram_clock_delay_$index
            estimate_parasitics -placement
            set new_gap [expr {$mean - [late_arrival $clock_pin]}]
            if {abs($new_gap) > abs($gap)} {
                set delayed [$iterm getNet]
                set buffer [[$delayed getFirstOutput] getInst]
                set feed [[$buffer findITerm A] getNet]
                $iterm disconnect
                $iterm connect $feed
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delayed
                estimate_parasitics -placement
                puts [format "%s: took back a delay buffer that left it %.1f ps after the mean" [get_full_name $clock_pin] [expr {-$new_gap}]]
                incr index
                break
            }
            incr added
            incr index
        }
        set gap [expr {$mean - [late_arrival $clock_pin]}]
        puts [format "%s: %d delay buffers, %.1f ps before the mean" [get_full_name $clock_pin] $added $gap]
    }
}

# Report the tree as built
set clock_report_inline 1
source flow/clock_report.tcl

# Time the ports against the tree
# The constraints take the mean clock arrival as the ports' reference once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# Repair setup, then hold at the fast corner
# A level that keeps a reserve for metal-only changes repairs setup up to it.
set setup_margin [setting_or SETUP_REPAIR_MARGIN ""]
repair_timing -setup {*}[expr {$setup_margin eq "" ? "" : [list -setup_margin $setup_margin]}]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Save
write_db $build/cts.odb
write_def $build/cts.def

# Report timing after the tree
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
