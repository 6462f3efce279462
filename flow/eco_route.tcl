# ------------------------------------------------------------------------------
# eco_route.tcl: routing again after the ECO's repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set_parasitics

set block [ord::get_db_block]
set reports $::env(REPORTS)

# Signal nets with two or more pins and no wire are the ones eco.tcl changed.
set open [count_open_nets]
puts "eco_route: $open nets without wires"

# In run eco-1 the router, run on the repaired database with the other nets'
# wires in place, assigned tracks for every net's guides again, reached
# 45 GB and stopped with a segmentation fault after 3,841 "checkConnectivity
# break" errors. So every signal wire goes and the whole design is routed
# again: globally, with the adjustments of global_route.tcl, since the
# incremental global route of the changed nets alone did not end (runs eco-3
# and eco-4), and then in detail.
if {$open > 0} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    puts "eco_route: wires of $destroyed more nets destroyed"
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco.rpt -verbose
    check_antennas -report_file $reports/eco_grt_antennas.rpt
    # A trial can stop here and judge the repair on global-route parasitics.
    if {[info exists ::env(ECO_GLOBAL_ONLY)]} {
        write_db $::env(OUTPUT_ODB)
        read_flow_sdc
        estimate_parasitics -global_routing
        report_corner_slack "eco_route: global route"
        puts "eco_route: global route only (ECO_GLOBAL_ONLY)"
        exit
    }
    detailed_route \
        -output_drc $reports/5_eco_drc.rpt \
        -drc_report_iter_step 5 \
        -droute_end_iter 64 \
        -verbose 1
    check_antennas -report_file $reports/eco_drt_antennas.rpt
}
if {![design_is_routed]} { error "eco_route: some nets are not routed" }

# The database is written before extraction, which drops the router's patch
# shapes: written after it, the layout of run eco-fix-1 broke corner spacing
# and end-of-line rules in 16,182 places, and its GDS failed DRC.
write_db $::env(OUTPUT_ODB)

read_flow_sdc
unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
read_routed_parasitics $reports/eco_repaired.spef
report_design_area
report_corner_slack "eco: repaired"
