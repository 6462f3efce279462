# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database, incremental routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -to [get_pins */SI]
set_parasitics
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set block [ord::get_db_block]
set reports $::env(REPORTS)

read_routed_parasitics $reports/eco_routed.spef
report_corner_slack "eco: routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net's pins, with their cells' places and masters, to find what changed
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup >= 0 && $worst_hold >= 0} {
    puts "eco: no violation, the routing stays as it is"
    write_db $::env(OUTPUT_ODB)
    exit
}

set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100
# Hold repair may use the kit's delay cells (HB1 to HB4), which the flow
# otherwise bars with the other *xp* cells. On the global-route database of
# run grt-5 they mended the same 890 endpoints with 910 cells against 1,699
# buffers (BUFx2 only), and the 256 read-data registers of state banks 0 and 1
# that fail lie in the state-bank channel, where cells crowd the routing.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 5 -setup_margin 0
puts "eco: [join_channel_fences] buffers joined the channel fences"
detailed_placement -max_displacement {100 100}
check_placement -verbose
set after [net_pins]

# The router keeps a net's old wires, so every net whose pins changed or
# moved loses them first.
set rerouted 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
if {![design_is_routed]} { error "eco: some nets are not routed" }

unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
read_routed_parasitics $reports/eco_repaired.spef
report_design_area
report_corner_slack "eco: repaired"

write_db $::env(OUTPUT_ODB)
