# Outline and SRAM row

set aspect 1.2
set tolerance 0.01
set build build/whinchat_sopt
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lef_dir $flow_home/platforms/asap7/lef
set failures 0

proc check {ok text} {
    puts "outline: [expr {$ok ? {pass} : {FAIL}}] $text"
    if {!$ok} { incr ::failures }
}

proc finish {} {
    puts "outline [expr {$::failures ? {FAIL} : {PASS}}]"
    exit [expr {$::failures ? 1 : 0}]
}

# Pick the layout and the floorplan log
if {[info exists ::env(DEF)]} {
    set def $::env(DEF)
} else {
    set stages [glob -nocomplain $build/{floorplan,scan_swap,pdn,place_global,scan_stitch,place_detail,cts,route,eco,final}.def]
    set def [lindex [lsort -command {apply {{a b} { expr {[file mtime $a] - [file mtime $b]} }}} $stages] end]
}
set log [expr {[info exists ::env(FLOORPLAN_LOG)] ? $::env(FLOORPLAN_LOG) : "$build/floorplan.log"}]
foreach file [list $def $log] {
    if {$file eq "" || ![file exists $file]} {
        check 0 "missing input [expr {$file eq {} ? {DEF} : $file}]"
        finish
    }
}
puts "outline: reading $def and $log"

# Read the scanned cell area and the outline of the flow settings
set text [read [open $log]]
if {![regexp {Cell area as scanned ([0-9.]+) um2, macros ([0-9.]+) um2} $text -> scan_area macro_area]} {
    check 0 "no scanned cell area in $log"
    finish
}
set settings [read [open flow/config.mk]]
foreach name {DIE_AREA CORE_AREA} {
    if {![regexp -line "^$name\\s*=\\s*(\\S+) (\\S+) (\\S+) (\\S+)\\s*\$" $settings -> x0 y0 x1 y1]} {
        check 0 "no $name in the flow settings"
        finish
    }
    set setting($name) [lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
}

# Read the cells and the layout
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef} {
    read_lef $lef_dir/$lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
puts [format "outline: die %.3f x %.3f um, area %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "outline: core %.3f x %.3f um, area %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]

# Check the ratio, wider than tall
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio / $aspect - 1.0) <= $tolerance}] [format "core ratio %.4f, target %.1f within 1%%" $ratio $aspect]

# Check the outline against the flow settings
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [expr {$value / double($dbu)}] }]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [expr {$value / double($dbu)}] }]
check [expr {$die_box eq $setting(DIE_AREA)}] "die $die_box, flow setting $setting(DIE_AREA)"
check [expr {$core_box eq $setting(CORE_AREA)}] "core $core_box, flow setting $setting(CORE_AREA)"

# Report the starting utilization
set start [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: starting utilization %.2f%% from %.1f um2 of cells and %.1f um2 of macros" \
    [expr {100 * $start}] $scan_area $macro_area]

# Check the SRAM row
# The four macros sit in one row at the north edge, bank 0 to 3 from west to east, each R0 or MY.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    lappend macros [list [[$inst getBBox] xMin] $bank $inst]
}
check [expr {[llength $macros] == 4}] "[llength $macros] SRAMs"
set banks {}
set bottoms {}
foreach macro [lsort -integer -index 0 $macros] {
    lassign $macro x bank inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set gap [expr {([$core yMax] - [$box yMax]) / double($dbu)}]
    lappend banks $bank
    lappend bottoms [$box yMin]
    check [expr {$orient in {R0 MY} && $gap >= 0 && $gap < 0.27}] \
        [format "bank %s at x %.3f um, %s, %.3f um below the core top" $bank [expr {$x / double($dbu)}] $orient $gap]
}
check [expr {$banks eq {0 1 2 3} && [llength [lsort -unique $bottoms]] == 1}] "SRAM row order [join $banks { }] on one line"

finish
