# The lane's floorplan with its core drawn 6 um wider than the flow made it, as if the outline had been sized from
# a stale cell area. Reads INPUT_DB and writes OUTPUT_DB.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set widen [ord::microns_to_dbu 6.0]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widen}] [$core yMax]]
write_db $::env(OUTPUT_DB)
