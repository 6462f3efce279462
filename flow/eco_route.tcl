# ------------------------------------------------------------------------------
# eco_route.tcl: detailed routing of the nets that the ECO changed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set_parasitics

set block [ord::get_db_block]
set reports $::env(REPORTS)

# Signal nets with two or more pins and no wire are the ones eco.tcl changed.
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
puts "eco_route: $open nets without wires"

# In run eco-1 the router, run on the repaired database with the other nets'
# wires in place, assigned tracks for every net's guides again, reached
# 45 GB and stopped with a segmentation fault after 3,841 "checkConnectivity
# break" errors. So every signal wire goes, the guides stay, and the whole
# design is routed again from them (route-3 took 1 h 53 min that way).
if {$open > 0} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "eco_route: wires of $destroyed more nets destroyed; the guides stay"
    detailed_route \
        -output_drc $reports/5_eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
if {![design_is_routed]} { error "eco_route: some nets are not routed" }

# The database is written before extraction, which drops the router's patch
# shapes: written after it, the layout of run eco-fix-1 broke corner spacing
# and end-of-line rules in 16,182 places, and its GDS failed DRC.
write_db $::env(OUTPUT_ODB)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -to [get_pins */SI]
unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
read_routed_parasitics $reports/eco_repaired.spef
report_design_area
report_corner_slack "eco: repaired"
