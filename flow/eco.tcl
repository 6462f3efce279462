# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database, incremental global routing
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

# A master's name without its Vt: the kit's LVT, RVT and SLVT cells share
# their layout, so a swap between them changes no wire.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
    return $name
}

# Each net's pins, with their cells' places and footprints, to find what changed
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

# ------------------------------------------------------------------------------
# Read-capture clocks of state banks 0 and 1
# ------------------------------------------------------------------------------

# The read-data registers of state banks 0 and 1 are clocked about 290 ps after
# their macros at SS (run hold-1): their capture gate hangs on a late leaf and
# drives a tree of its own. Those 256 registers then miss hold from the macros'
# outputs, and repair would put their delay cells in the state-bank channel.
# Each capture gate moves onto the clock net of its bank's macro gate. The
# paths that start at those registers had 200 ps of hold slack or more at SS
# and FF, but for the scan links among them, which move with them; in the
# trial the move left 42 SS misses of 298 (up to -20.7 ps) for repair. The
# move comes before the parasitics are read, because an edit made after that
# leaves them inconsistent for repair (EST-0104). The moved nets lose their
# wires and have none in the extraction; incremental routing then routes them.
proc move_capture_gates {} {
    set block [ord::get_db_block]
    set nets {}
    foreach bank {0 1} {
        set capture [$block findInst u_state_bank_$bank.u_capture_gate.u_icg]
        set macro [$block findInst u_state_bank_$bank.u_macro_gate.u_icg]
        if {$capture eq "NULL" || $macro eq "NULL"} { error "eco: state bank $bank has no capture or macro gate" }
        set pin [$capture findITerm CLK]
        set from [$pin getNet]
        set to [[$macro findITerm CLK] getNet]
        if {$from eq $to} continue
        $pin disconnect
        $pin connect $to
        puts "eco: [$capture getName]/CLK moved from [$from getName] to [$to getName]"
        lappend nets $from $to
    }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [llength [lsort -unique $nets]]
}

# ------------------------------------------------------------------------------
# Far clock loads
# ------------------------------------------------------------------------------

# The tree left a few flops 50 um or more from the buffer that clocks them:
# read-data registers of post banks 0 and 1 at the far end of their channel,
# and single flops on trunk nets. Their clock pins reached 73 to 128 ps of
# slew at TT (60 ps allowed, run signoff-1). The far flops of each such net
# get a buffer of their own at their centroid. Like the gate move, this comes
# before the parasitics are read, and the nets lose their wires.
proc split_far_clock_loads {reach} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
            lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        if {![llength $far]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $far \
            -location $location -buffer_name eco_clock_buffer_${count}_ -net_name eco_clock_net_${count}_]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts "eco: [llength $far] far clock loads of [$net getName] moved behind [$buffer getName] at $location"
        incr count
    }
    return $count
}

set before [net_pins]
set footprints {}
foreach inst [$block getInsts] { dict set footprints [$inst getName] [footprint [$inst getMaster]] }
global_route -start_incremental
set moved [move_capture_gates]
incr moved [split_far_clock_loads [expr {50 * [$block getDbUnitsPerMicron]}]]

# Nets that repair makes or changes need a source of estimates, set before
# the SPEF is read. Without one they were timed by wire-load models
# (EST-0027), and hold repair put delay cells at the head of long nets
# (run eco-2).
estimate_parasitics -placement
read_routed_parasitics $reports/eco_routed.spef
report_corner_slack "eco: routed"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup >= 0 && $worst_hold >= 0 && $moved == 0} {
    puts "eco: no violation and no clock moved, the routing stays as it is"
    # Extraction has dropped the router's patches from this session's copy.
    file copy -force $::env(INPUT_ODB) $::env(OUTPUT_ODB)
    exit
}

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
# Cells that were there before and kept their footprint are held in place, so
# that legalization moves only new and resized cells and their nets alone
# lose their wires. Cells in the channel fences stay free: with them held, the
# legalizer put some new fence members outside their fence (DPL-0008 in a
# trial on the global-route database).
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $footprints $name] || [dict get $footprints $name] ne [footprint [$inst getMaster]]} continue
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
puts "eco: [llength $held] cells held in place"
detailed_placement -max_displacement {100 100}
foreach inst $held { $inst setPlacementStatus PLACED }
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

# Detailed routing runs in a session of its own (eco_route.tcl), as in the
# rest of the flow. In this one, with the timing views and parasitics loaded,
# it reached 45 GB and stopped with a segmentation fault (run eco-1).
write_db $::env(OUTPUT_ODB)
