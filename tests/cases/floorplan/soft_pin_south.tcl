# ------------------------------------------------------------------------------
# soft_pin_south.tcl: soft_valid moved from the west to the south edge
# ------------------------------------------------------------------------------
# expect: floorplan pins

set bterm [$block findBTerm soft_valid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set die [$block getDieArea]
set x [expr {[$die xMax] - 10000}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 200}]
$bpin setPlacementStatus PLACED
