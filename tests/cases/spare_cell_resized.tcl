# Bad spares: an inverter of a group resized

set inst [[ord::get_db_block] findInst spare_g010_inv_a]
if {$inst eq "NULL"} { error "spare_g010_inv_a is not in the layout" }
set master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
$inst setDoNotTouch 0
if {![$inst swapMaster $master]} { error "spare_g010_inv_a does not take [$master getName]" }
puts "case: spare_g010_inv_a is now [$master getName]"
