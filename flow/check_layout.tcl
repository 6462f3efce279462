# ------------------------------------------------------------------------------
# check_layout.tcl: placement, macro and grid checks on the placed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {text} { puts "FAIL $text"; incr ::failures }

# Legal placement
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { fail "$unplaced instances are not placed" }

# Macros: fixed, in the core, on the manufacturing grid, apart
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid at $x $y" }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} { fail "$name overlaps $other" }
    }
    lappend macros $name $box
}
if {![llength $macros]} { fail "no macros found" }

# Threshold flavours: SLVT on at most 35 % of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr cells
        if {$flavour eq "SL"} { incr slvt }
    }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
puts [format "check_layout: SLVT on %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]
if {$slvt_share > 35.0} { fail [format "SLVT on %.1f%% of the cells" $slvt_share] }

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

if {$failures} { error "check_layout: $failures failures" }
puts "check_layout: [expr {[llength $macros] / 2}] macros, placement and grid clean"
