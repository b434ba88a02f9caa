# SLVT share of the instances

set limit 32.0
set build build/whinchat_sopt
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef

proc verdict {ok text} {
    puts "slvt_share: $text"
    puts "slvt_share [expr {$ok ? {PASS} : {FAIL}}]"
    exit [expr {$ok ? 0 : 1}]
}

# Pick the layout
# Without DEF the newest stage of the flow is judged, because every stage rewrites its own DEF.
if {[info exists ::env(DEF)]} {
    set def $::env(DEF)
} else {
    set stages [glob -nocomplain $build/{floorplan,scan_swap,pdn,place_global,scan_stitch,place_detail,cts,route,eco,final}.def]
    if {![llength $stages]} { verdict 0 "no DEF in $build" }
    set def [lindex [lsort -command {apply {{a b} { expr {[file mtime $a] - [file mtime $b]} }}} $stages] end]
}
if {![file exists $def]} { verdict 0 "missing $def" }
puts "slvt_share: reading $def"

# Read the cells and the layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $lef_dir/$lef
}
read_def $def

# Count the instances by threshold voltage
# Taps, end caps, fillers and decaps are left out, because they carry no logic and fill would dilute the share.
set counts [dict create L 0 SL 0 R 0 macro 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr counts macro
    }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R] + [dict get $counts macro]}]
if {$total == 0} { verdict 0 "no instances in $def" }
puts [format "slvt_share: LVT %d, SLVT %d, RVT %d, macros %d, physical cells left out %d" \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts macro] $physical]

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$share <= $limit}] [format "SLVT %.1f%% of %d instances, limit %.0f%%" $share $total $limit]
