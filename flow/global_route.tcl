# ------------------------------------------------------------------------------
# global_route.tcl: global routing, repair on its parasitics, antennas
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] balance.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
# Shift paths then count at the functional period too. They shift at 10 ns,
# so the flow repairs only their hold.
set_false_path -setup -to [get_pins */SI]
set_parasitics
set_wire_rc -clock -layer M5
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set reports $::env(REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# M2 carries the followpin rails as well. Taking half its tracks (run grt-3)
# sent nets in the macro channels on long detours, so it keeps the stock
# adjustment unless M2_ROUTING_ADJUSTMENT says otherwise.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack "grt: routed"

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# Cells that repair adds or moves are legalized and their nets routed again.
proc legalize_and_reroute {} {
    global_route -start_incremental
    puts "grt: [join_channel_fences] buffers joined the channel fences"
    set places [placement_snapshot]
    detailed_placement -max_displacement {100 100}
    report_moves "grt: legalized" $places
    global_route -end_incremental -congestion_report_file $::reports/congestion_repair.rpt
}

repair_design
legalize_and_reroute

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap -repair_tns 20
legalize_and_reroute

# Hold on the routed wires. In runs grt-4 and grt-5 this repair put its
# buffers in the state-bank channel and the reroute sent that channel's clock
# and read-data nets on detours, so hold was left to the ECO on the routed
# database; there the legalization of 4,023 endpoints' delay cells moved
# cells up to 83 um and broke setup (run eco-6). With the chains ordered by
# clock leaf (scan_order.tcl), far fewer links miss hold, and the repair runs
# here again, with the kit's delay cells (HB1 to HB4) as in eco.tcl.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
estimate_parasitics -global_routing
report_corner_slack "grt: before hold repair"
repair_timing -hold -hold_margin 8 -setup_margin 0
legalize_and_reroute

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules; the check runs all the same.
check_antennas -report_file $reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_design_area
report_corner_slack "grt: repaired"
foreach corner {ss ff} {
    puts "grt: clock skew at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
}

write_db $::env(OUTPUT_ODB)
