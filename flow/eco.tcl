# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] balance.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
read_flow_sdc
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
# wires and have none in the extraction; eco_route.tcl routes them.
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

set before [net_pins]
# The global router follows the edits from here on: on a routed database,
# swapMaster crashed in the router's addDirtyNet without it (eco_vt.tcl).
# Its routes are not used.
global_route -start_incremental
set moved [move_capture_gates]
incr moved [split_far_clock_loads [expr {30 * [$block getDbUnitsPerMicron]}] eco]

# Nets that repair makes or changes need a source of estimates, set before
# the SPEF is read. Without one they were timed by wire-load models
# (EST-0027), and hold repair put delay cells at the head of long nets
# (run eco-2). The estimates take the platform's signal wire values times
# 1.5: in run eco-fix-1 a repaired net to state bank 1's write-data pins
# (state_wdata[195]), met on estimates, was routed around the crowded macro
# edge and loaded its OAI21x1 with 48.4 fF, which cost 279 ps of setup.
set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-02}] -capacitance [expr {1.5 * 1.73323e-01}]
estimate_parasitics -placement
read_routed_parasitics $reports/eco_routed.spef
report_corner_slack "eco: routed"

# In a trial on run eco-fix-1's layout, four rounds with a window of 50 ps
# took the worst register from 64.2 to 31.7 ps off the mean with 49 buffers.
incr moved [balance_port_clocks core_clk 50 4 eco]
report_corner_slack "eco: port clocks balanced"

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

# Repair runs twice. Legalization moved some new cells up to 75 um (run
# eco-fix-1), and their nets then broke slew and setup after routing, so the
# second round repairs what the first one's legalization left. The margins
# cover the change from estimates to the routed wires. Hold repair may use
# the kit's delay cells (HB1 to HB4), which the flow otherwise bars with the
# other *xp* cells: on the global-route database of run grt-5 they mended the
# same 890 endpoints with 910 cells against 1,699 buffers. A hold margin of
# 15 ps took 8,756 endpoints into repair in run eco-3, against 991 that
# failed, and the incremental global route of the 17,292 changed nets had
# not ended after 70 minutes; 5 ps left FF hold at -9.8 ps after routing
# (run eco-fix-1), so the margin is 8 ps.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
foreach round {1 2} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffer_removal -repair_tns 100
    repair_timing -hold -hold_margin 8 -setup_margin 0
    puts "eco: [join_channel_fences] buffers joined the channel fences"

    # Every cell may move in legalization. With the cells that were there
    # before held in place, so that only new and resized cells moved, the
    # legalizer moved cells up to 83 um (run eco-6, setup -338.3 ps after
    # round 2). eco_route.tcl routes every net again, so holding them saves
    # no routing. Legalization with every cell free has not yet been run on
    # a routed database.
    detailed_placement -max_displacement {100 100}
    check_placement -verbose
    report_corner_slack "eco: round $round, legalized"
}
set after [net_pins]

# Every net whose pins changed or moved loses its wires, which marks it for
# eco_route.tcl. The global routing is done there, for the whole design: the
# incremental global route of the changed nets (global_route -end_incremental)
# ran on one thread, disabling the macro clock nets' non-default rules one by
# one, and had not ended after 70 minutes with 17,292 nets (run eco-3) nor
# after 40 minutes with 11,229 (run eco-4).
set rerouted 0
dict for {name items} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# Detailed routing runs in a session of its own (eco_route.tcl), as in the
# rest of the flow. In this one, with the timing views and parasitics loaded,
# it reached 45 GB and stopped with a segmentation fault (run eco-1).
write_db $::env(OUTPUT_ODB)
