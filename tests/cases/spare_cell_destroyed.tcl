# Bad spares: a NAND2 of a group destroyed

set inst [[ord::get_db_block] findInst spare_g010_nand2_a]
if {$inst eq "NULL"} { error "spare_g010_nand2_a is not in the layout" }

# Lift the cell's and its tie nets' dont_touch, which forbid the edit
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy $inst
puts "case: destroyed spare_g010_nand2_a"
