# ------------------------------------------------------------------------------
# bank_flipped.tcl: posterior bank 1 turned so its pins face away
# ------------------------------------------------------------------------------
# expect: floorplan macro row

set macro [$block findInst u_post_bank_1.u_macro]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation {*}$corner
$macro setPlacementStatus FIRM
