# Bad floorplan: in_valid moved to the east edge

set bterm [[ord::get_db_block] findBTerm in_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [[ord::get_db_block] getDieArea]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set bottom [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
