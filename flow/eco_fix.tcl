# ------------------------------------------------------------------------------
# eco_fix.tcl: second repair round on the ECO's routed database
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
# Nets that repair makes or changes need a source of estimates, which must be
# set before the SPEF is read. Without one the resizer timed them by wire-load
# models (EST-0027), and the first round put HB4 delay cells at the head of
# long nets: hold19691 drove 47 fF at 1.09 ns of slew, and setup fell to
# -817 ps at SS (run eco-2).
estimate_parasitics -placement
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set block [ord::get_db_block]
set reports $::env(REPORTS)

proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
    return $name
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

set before [net_pins]
set footprints {}
foreach inst [$block getInsts] { dict set footprints [$inst getName] [footprint [$inst getMaster]] }

read_routed_parasitics $reports/eco_fix_routed.spef
report_corner_slack "eco fix: routed"

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup >= 0 && $worst_hold >= 0} {
    puts "eco fix: no violation, the routing stays as it is"
    # Extraction has dropped the router's patches from this session's copy.
    file copy -force $::env(INPUT_ODB) $::env(OUTPUT_ODB)
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental

# The first round's delay cells at the head of long nets break the slew
# limit; repair_design buffers those nets, and setup repair may then resize
# the cells. Setup repair removes no buffer: on this database, its first
# removal stopped incremental global routing with GRT-0703 (no route segment
# at the pin).
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_timing -hold -hold_margin 5 -setup_margin 0
puts "eco fix: [join_channel_fences] buffers joined the channel fences"

# Unchanged cells outside the fences stay where they are, as in eco.tcl.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] || [dict get $footprints $name] ne [footprint [$inst getMaster]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
puts "eco fix: [llength $held] cells held in place"
detailed_placement -max_displacement {100 100}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
report_corner_slack "eco fix: repaired, estimated"

# Changed nets lose their wires
set after [net_pins]
set rerouted 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco fix: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_fix.rpt

write_db $::env(OUTPUT_ODB)
