# Bad input of the floorplan check: the placed database with its die one micron wider than the frozen outline.
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]
$block setDieArea $grown
write_db $::env(BAD_DATABASE)
