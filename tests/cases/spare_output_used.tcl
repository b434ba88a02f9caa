# Bad spares: an AND2 of a group drives a functional load

set block [ord::get_db_block]
set spare [$block findInst spare_g010_and2]
if {$spare eq "NULL"} { error "spare_g010_and2 is not in the layout" }
$spare setDoNotTouch 0

# Take the input of the first functional inverter away from its net
set load ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match INVx* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm A]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} { set load $pin; break }
}
if {$load eq ""} { error "no functional inverter with a signal input" }
[$load getNet] setDoNotTouch 0
$load disconnect

set net [odb::dbNet_create $block spare_case_used]
[$spare findITerm Y] connect $net
$load connect $net
puts "case: spare_g010_and2/Y drives [[$load getInst] getName]/A"
