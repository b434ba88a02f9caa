# Bad spares: a buffer of a group moved east by 2.16 um

set inst [[ord::get_db_block] findInst spare_g010_buf]
if {$inst eq "NULL"} { error "spare_g010_buf is not in the layout" }

# Release the cell for the move and fix it again, so that only its place differs
set status [$inst getPlacementStatus]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2160}] $y
$inst setPlacementStatus $status
puts "case: moved spare_g010_buf from $x $y to [$inst getLocation], $status"
