# Bad floorplan: die and core 2.16 um wider than the flow settings

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]
