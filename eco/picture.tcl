# Layout picture with the ECO's cells marked

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Leave the supply grid out of the picture
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
}

# Find the new cells
# The picture spans the die exactly, so each new cell's centre is written out in pixels, for circles that
# are drawn over the picture afterwards.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set width $::env(PICTURE_WIDTH)
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(round([$die dy] * $scale))}]
set marks [open $::env(PICTURE).marks w]
set marked 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(PICTURE_MARK) {
        if {[string match $pattern $name]} {
            set box [$inst getBBox]
            set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale}]
            set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) * $scale}]
            puts $marks [format "%.0f %.0f" $x $y]
            incr marked
            break
        }
    }
}
close $marks
puts "picture: $marked cells marked"
if {!$marked} {
    puts "picture: no cell matched $::env(PICTURE_MARK)"
    exit 1
}
save_image -width $width -area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] $::env(PICTURE)
