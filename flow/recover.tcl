# Power recovery on the routed layout

set corners {slow fast}
source flow/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock M4-M7
set rules $platform/rcx_patterns.rules
set db [ord::get_db]
set block [ord::get_db_block]

# Set the limits
# The flow's setup slack has read 2 to 9 ps below sign-off's on the four-lane layouts, so holding the flow's
# own figure at the limit keeps sign-off above it. Hold may not fall below what the timing ECO left.
set setup_limit [setting_or RECOVERY_SETUP_LIMIT 10.0]
set downsize_margin [setting_or RECOVERY_DOWNSIZE_MARGIN 5.0]
proc worst {side} {
    with_output_to_variable text { report_worst_slack $side }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} { error "no worst slack in: $text" }
    return $slack
}
extract_parasitics -ext_model_file $rules -for_timing
set start_setup [worst -max]
set hold_floor [worst -min]
puts "Start: setup $start_setup ps, hold $hold_floor ps; setup is held at $setup_limit ps and hold at $hold_floor ps"

# Find the endpoints below the ECO reserve
# With a reserve, an endpoint below it may lose no more than 0.0005 ps of setup slack, no other endpoint may
# fall below it, and no changed cell may be on a path below it. The reserve is read on the flow's own timing,
# which is a few ps below sign-off's, so it holds at sign-off too.
set reserve [setting_or RECOVERY_RESERVE ""]
proc reserve_paths {} {
    set paths [find_timing_paths -path_delay max -slack_max $::reserve -group_path_count 1000000 -endpoint_path_count 1]
    lmap path $paths { if {[get_property $path slack] >= $::reserve} continue; set path }
}
proc endpoint_name {path} {
    get_full_name [get_property $path endpoint]
}

# Take the worst slack of each endpoint
# An endpoint under a path delay exception has a path in that group as well as in its clock's group.
proc endpoint_slacks {paths} {
    set slacks [dict create]
    foreach path $paths {
        set name [endpoint_name $path]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    return $slacks
}

# Find the paths to endpoints that lost slack below the reserve or fell below it
proc losing_paths {} {
    set paths [reserve_paths]
    set slacks [endpoint_slacks $paths]
    lmap path $paths {
        set name [endpoint_name $path]
        if {[dict exists $::reserve_start $name] && [dict get $slacks $name] >= [dict get $::reserve_start $name] - 0.0005} continue
        set path
    }
}

# Record the endpoints below the reserve
if {$reserve ne ""} {
    set reserve_start [endpoint_slacks [reserve_paths]]
    puts "Reserve: $reserve ps of setup slack at the slow corner; [dict size $reserve_start] setup endpoints are below it"
}

# Mark what must not change
# The spare cells (by name), the clock network (buffers, gates and every cell on a clock net), the registers,
# the SRAMs, the scan paths into SI and out to scan_out, the trees of the test controls, and the cells near the
# floor of shift-mode hold that the session before this one listed are left out.
set kept [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set kept [$inst getName] spare }
}
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}
proc mark_forward {nets pattern reason} {
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $::kept [$inst getName]]} continue
            dict set ::kept [$inst getName] $reason
            if {[regexp $pattern [[$inst getMaster] getName]]} { lappend nets {*}[output_nets $inst] }
        }
    }
}
proc mark_backward {net reason} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [dict exists $::kept [$driver getName]]} return
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} return
        dict set ::kept [$driver getName] $reason
        if {![regexp {^(BUF|INV|HB|AND2)} $master]} return
        set net [[$driver findITerm A] getNet]
    }
}
foreach port {core_clk ring_clk} { mark_forward [list [[$block findBTerm $port] getNet]] {^(BUF|INV|HB|ICG)} clock }
foreach port {scan_en test_mode} { mark_forward [list [[$block findBTerm $port] getNet]] {^(BUF|INV|HB)} test }
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} { mark_backward [$si getNet] scan }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} { mark_backward [$bterm getNet] scan }
}
set file [open $build/recover_shift_kept.txt]
foreach name [split [string trim [read $file]] \n] { if {$name ne "" && ![dict exists $kept $name]} { dict set kept $name "shift hold" } }
close $file
set reasons [dict create]
foreach reason [dict values $kept] { dict incr reasons $reason }
puts "Left out: [join [lmap {reason count} $reasons { format "%d %s" $count $reason }] {, }] cells"

# Find the logic cells that may change
set candidates {}
set sta_cells [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} continue
    if {![regexp {^[A-Z0-9]+x\d+f?_ASAP7_75t_(SL|L)$} $name] || [regexp {^(SDF|DFF|ICG|TIE)} $name]} continue
    lappend candidates [list $inst $cell]
    dict set sta_cells [$inst getName] $cell
}
puts "[llength $candidates] logic cells may change"

# Take the worst slack through a cell's pins
proc cell_slack {cell side} {
    set slack 1e9
    set pins [get_pins -of_objects $cell -filter [expr {$side eq "max" ? "direction == output" : "direction == input"}]]
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
    return $slack
}

# Find the changes on a path below the reserve
proc below_reserve {changes} {
    lmap change $changes {
        if {[cell_slack [dict get $::sta_cells [[lindex $change 0] getName]] max] >= $::reserve} continue
        set change
    }
}

# Apply a list of master changes, keeping those that hold the limits
# Setup may fall to the limit plus a margin, or stay where it stands if it is already below that. A list that
# breaks a limit is taken back and tried again in halves, down to single cells. With a reserve, the list must
# also keep the reserve, with the changes kept before it.
set changed {}
proc holds {setup_floor {changes {}}} {
    if {$::reserve eq ""} { return [expr {[worst -max] >= $setup_floor && [worst -min] >= $::hold_floor}] }
    expr {[worst -max] >= $setup_floor && [worst -min] >= $::hold_floor && ![llength [losing_paths]]
        && ![llength [below_reserve [concat $::changed $changes]]]}
}
proc apply_changes {changes setup_floor} {
    foreach change $changes { [lindex $change 0] swapMaster [lindex $change 1] }
    if {[holds $setup_floor $changes]} { lappend ::changed {*}$changes; return $changes }
    foreach change $changes { [lindex $change 0] swapMaster [lindex $change 2] }
    if {[llength $changes] == 1} { return {} }
    set half [expr {[llength $changes] / 2}]
    set accepted [apply_changes [lrange $changes 0 [expr {$half - 1}]] $setup_floor]
    lappend accepted {*}[apply_changes [lrange $changes $half end] $setup_floor]
    return $accepted
}
proc apply_in_batches {changes margin} {
    set setup_floor [expr {min([worst -max], $::setup_limit + $margin)}]
    if {$setup_floor < $::setup_limit || [worst -min] < $::hold_floor} { return {} }
    set accepted {}
    for {set first 0} {$first < [llength $changes]} {incr first 400} {
        lappend accepted {*}[apply_changes [lrange $changes $first [expr {$first + 399}]] $setup_floor]
    }
    return $accepted
}
proc count_changes {changes} {
    set kinds [dict create]
    foreach change $changes { dict incr kinds "[[lindex $change 2] getName] to [[lindex $change 1] getName]" }
    foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 15] { puts "  $kind: $count" }
}

# Find the next smaller cell of each function and flavor
# Sizes of one function share their pins. The next smaller is the next lower drive, taken only if it is
# also no wider, because some x1 cells (XOR2, XNOR2) are wider than their x2.
set smaller [dict create]
set sizes [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {![regexp {^([A-Z0-9]+)x(\d+)(f?)_ASAP7_75t_(SL|L)$} $name -> base drive fast flavor]} continue
        if {[regexp {^(SDF|DFF|ICG|TIE)} $name]} continue
        set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
        dict lappend sizes [list $base $flavor $pins] [list [expr {$drive + ($fast eq "f" ? 0.5 : 0)}] [$master getWidth] $master]
    }
}
foreach group [dict values $sizes] {
    set ordered [lsort -real -index 0 $group]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        lassign [lindex $ordered $index] drive width master
        lassign [lindex $ordered [expr {$index - 1}]] lower_drive lower_width lower
        if {$lower_drive < $drive && $lower_width <= $width} { dict set smaller [$master getName] $lower }
    }
}

# Route the nets of changed cells again
proc route_changed {changes} {
    set nets [dict create]
    foreach change $changes {
        foreach iterm [[lindex $change 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    check_placement
    detailed_route -output_drc $::build/recover_drc.rpt
    puts "routed [dict size $nets] nets again"
}

# Find the changes that touch a path which breaks a limit
proc changes_on_failing_paths {changes} {
    set setup_paths [find_timing_paths -path_delay max -slack_max $::setup_limit -group_path_count 200 -endpoint_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -slack_max [expr {$::hold_floor - 0.001}] -group_path_count 200 -endpoint_path_count 1]
    changes_on_paths $changes [concat $setup_paths $hold_paths]
}
proc changes_on_paths {changes paths} {
    set nets [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            foreach net [get_nets -quiet -of_objects [get_property $point pin]] { dict set nets [string map {\\ {}} [get_full_name $net]] 1 }
        }
    }
    set found {}
    foreach change $changes {
        foreach iterm [[lindex $change 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $nets [string map {\\ {}} [$net getName]]]} { lappend found $change; break }
        }
    }
    return $found
}

# Pass 1: downsize cells with slack by one size
# A smaller cell stays where it stands, but its pins move, so the nets that it touches are routed again.
# Hold and port buffers keep their size, because a smaller buffer is faster at their light loads, and so do
# cells near a hold limit, whose new wires move hold by a few ps. The choice is timed on the old wires with
# a margin, and the routed result on a new extraction. With a reserve the pass is left out, because the new
# routes also move the wires of nets beside them, which can take slack from an endpoint below the reserve
# that no change touched.
set downsized {}
if {$reserve ne ""} {
    puts "Pass 1: left out with the reserve"
} else {
    set downsizes {}
    foreach candidate $candidates {
        lassign $candidate inst cell
        set name [[$inst getMaster] getName]
        if {![dict exists $smaller $name] || [regexp {^(hold|input|output)\d+$} [$inst getName]]} continue
        set slack [cell_slack $cell max]
        if {$slack < $setup_limit + $downsize_margin || [cell_slack $cell min] < $hold_floor + $downsize_margin} continue
        lappend downsizes [list $inst [dict get $smaller $name] [$inst getMaster] $slack]
    }
    set downsizes [lsort -real -decreasing -index 3 $downsizes]

    remove_fillers
    global_route -start_incremental
    set downsized [apply_in_batches $downsizes $downsize_margin]
    puts [format "Pass 1: %d of %d cells downsized, timed on the old wires; setup %.2f ps, hold %.2f ps" \
        [llength $downsized] [llength $downsizes] [worst -max] [worst -min]]
    count_changes $downsized

    # Time the routed result and take back what breaks a limit
    # The failing paths name the changed cells on their nets. If they name none, every change is taken back.
    set pending $downsized
    set round 0
    while {[llength $pending]} {
        incr round
        route_changed $pending
        extract_parasitics -ext_model_file $rules -for_timing
        puts [format "Pass 1, routed round %d: setup %.2f ps, hold %.2f ps" $round [worst -max] [worst -min]]
        if {[holds $setup_limit]} break
        if {$round == 3} { error "downsizing still breaks a limit after three rounds" }
        set pending [changes_on_failing_paths $downsized]
        if {![llength $pending]} { set pending $downsized }
        remove_fillers
        global_route -start_incremental
        foreach change $pending { [lindex $change 0] swapMaster [lindex $change 2] }
        set downsized [lmap change $downsized { if {$change in $pending} continue; set change }]
        puts "took back [llength $pending] downsized cells on paths that break a limit"
    }
    if {$round == 0} {
        global_route -end_incremental
        filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
        check_placement
    }
}

# Pass 2: swap SLVT cells for the LVT cell of the same function and size
# The flavors share their footprint and pins, so the wires stay as they are, and the cells of most slack go
# first. The pass keeps 0.5 ps in hand, because a new extraction of the swapped cells' pins has read up to
# 0.04 ps less setup slack than the extraction that timed the pass.
set swap_floor $setup_limit
if {$reserve ne ""} { set swap_floor [expr {max($setup_limit, $reserve)}] }
set swaps {}
foreach candidate $candidates {
    lassign $candidate inst cell
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} continue
    set slack [cell_slack $cell max]
    if {$slack < $swap_floor} continue
    set lvt [$db findMaster [regsub {_SL$} [$master getName] _L]]
    if {$lvt ne "NULL"} { lappend swaps [list $inst $lvt $master $slack] }
}
set swaps [lsort -real -decreasing -index 3 $swaps]
set swapped [apply_in_batches $swaps 0.5]
puts [format "Pass 2: %d of %d SLVT cells swapped to LVT; setup %.2f ps, hold %.2f ps" \
    [llength $swapped] [llength $swaps] [worst -max] [worst -min]]
count_changes $swapped

# Check the swaps on a new extraction
# A new extraction can read a little less slack at the swapped pins than the one that timed the pass. With a
# reserve, the swaps on paths that then break it are taken back, which restores their pins exactly.
if {$reserve ne ""} {
    for {set round 1} {1} {incr round} {
        extract_parasitics -ext_model_file $rules -for_timing
        set losing [losing_paths]
        set back [changes_on_paths $swapped $losing]
        lappend back {*}[lmap change [below_reserve $changed] { if {$change in $back || $change ni $swapped} continue; set change }]
        if {![llength $losing] && ![llength $back]} break
        if {$round == 4} { error "the reserve still breaks after the swaps were taken back" }
        if {![llength $back] || $round == 3} { set back $swapped }
        foreach change $back { [lindex $change 0] swapMaster [lindex $change 2] }
        set swapped [lmap change $swapped { if {$change in $back} continue; set change }]
        set changed [concat $downsized $swapped]
        puts "Pass 2, check $round: took back [llength $back] swaps on paths below the reserve"
    }
}

# Save the final layout
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report what changed and the final timing
extract_parasitics -ext_model_file $rules -for_timing
puts [format "Recovery: %d cells downsized, %d swapped to LVT; setup %.2f ps (from %.2f), hold %.2f ps (from %.2f)" \
    [llength $downsized] [llength $swapped] [worst -max] $start_setup [worst -min] $hold_floor]
set flavors [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILL* $name] || [string match TAP* $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} { dict incr flavors $flavor }
}
puts "Cells by flavor: [join [lmap {flavor count} $flavors { format "%s %d" $flavor $count }] {, }]"

# Report the reserve and fail where it broke
if {$reserve ne ""} {
    set end_slacks [endpoint_slacks [find_timing_paths -path_delay max -slack_max 1e30 -group_path_count 1000000 -endpoint_path_count 1]]
    set below 0
    set new_below 0
    dict for {name slack} $end_slacks {
        if {$slack >= $reserve} continue
        incr below
        if {![dict exists $reserve_start $name]} { incr new_below }
    }
    set losses {}
    dict for {name slack} $reserve_start {
        if {![dict exists $end_slacks $name]} { error "endpoint $name has no setup path at the end" }
        lappend losses [expr {$slack - [dict get $end_slacks $name]}]
    }
    set worst_loss [expr {[llength $losses] ? [tcl::mathfunc::max {*}$losses] : 0.0}]
    set lost [llength [lmap loss $losses { if {$loss <= 0.0005} continue; set loss }]]
    set cells_below [llength [below_reserve [concat $downsized $swapped]]]
    puts [format "Reserve: %d setup endpoints below %s ps at the start and %d at the end, %d of them new; worst loss of slack %.4f ps" \
        [dict size $reserve_start] $reserve $below $new_below $worst_loss]
    puts [format "Reserve: %d changed cells on paths below it; final setup %.2f ps" $cells_below [worst -max]]
    if {$lost || $new_below || $cells_below} {
        error "the reserve of $reserve ps broke: $lost endpoints lost slack, $new_below fell below it and\
            $cells_below changed cells are on paths below it"
    }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
