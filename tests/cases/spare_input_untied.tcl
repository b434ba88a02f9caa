# Bad spares: a NAND2 input of a group on a functional net

set block [ord::get_db_block]
set spare [$block findInst spare_g010_nand2_b]
if {$spare eq "NULL"} { error "spare_g010_nand2_b is not in the layout" }

# Find the output net of the first functional NAND2
set net ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match NAND2* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm Y]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set net [$pin getNet]; break }
}
if {$net eq ""} { error "no functional NAND2 with an output net" }

# Lift the dont_touch of the spare and its tie net, which forbid the edit
set input [$spare findITerm B]
$spare setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$input connect $net
puts "case: spare_g010_nand2_b/B is on [$net getName]"
