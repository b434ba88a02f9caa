# Bad spares: a spare flop on a scan chain

set block [ord::get_db_block]
set spare [$block findInst spare_g010_flop_a]
if {$spare eq "NULL"} { error "spare_g010_flop_a is not in the layout" }

# Find a chain flop whose output reaches the scan input of another
set chain ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set chain $net }
    }
    if {$chain ne ""} break
}
if {$chain eq ""} { error "no chain flop drives a scan input" }

# Lift the dont_touch of the spare and its tie net, which forbid the edit
set input [$spare findITerm SI]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$chain setDoNotTouch 0
$input disconnect
$input connect $chain
puts "case: spare_g010_flop_a/SI is on [$chain getName], after [$inst getName]"
