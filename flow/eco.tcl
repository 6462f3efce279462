# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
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

# ------------------------------------------------------------------------------
# Far clock loads
# ------------------------------------------------------------------------------

# The tree left a few flops 50 um or more from the buffer that clocks them:
# read-data registers of post banks 0 and 1 at the far end of their channel,
# and single flops on trunk nets. Their clock pins reached 73 to 128 ps of
# slew at TT (60 ps allowed, run signoff-1). The far flops of each such net
# get a buffer of their own at their centroid. With a reach of 50 um one flop
# 34 um out still had 89.7 ps at TT (run signoff-3), so the reach is 30 um.
# Like the gate move, this comes before the parasitics are read, and the nets
# lose their wires.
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

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 41.65 ps (5% of the
# period) of their mean clock arrival. After the tree they spread over 96 ps
# at SS (run signoff-3): the soft-input registers at the left edge and the
# read-capture registers that start chains come late, the output registers
# at the right edge early. Early ones get added buffer stages, one a round
# for each clock net that holds some, until all lie within the window of
# the latest. The arrivals are the routed ones, so this follows the SPEF.

# Endpoints of paths from the inputs and startpoints of paths to the outputs.
# scan_enable is free in this session and would reach every scan flop; the
# SI setup checks are false here, so hold paths find the chain heads.
proc port_registers {clock} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ne "scan_enable"} { lappend inputs $port }
    }
    set registers {}
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -from $inputs -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {$cell ne ""} { dict set registers [get_full_name $cell] $cell }
        }
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell ne ""} { dict set registers [get_full_name $cell] $cell }
    }
    set pins {}
    dict for {name cell} $registers {
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne "" && [get_name [get_property $pin clocks]] eq $clock} { lappend pins $pin }
    }
    return $pins
}

proc clock_arrivals {pins} {
    return [lmap pin $pins {list $pin [get_property $pin arrival_max_rise]}]
}

proc report_port_spread {label arrivals} {
    set values [lmap entry $arrivals {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "eco: %s: %d port registers, mean %.1f ps, %.1f to %.1f ps, worst %.1f ps off the mean" \
        $label [llength $values] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

proc balance_port_clocks {clock window rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [port_registers $clock]
    if {![llength $pins]} { error "eco: no port registers on $clock" }
    set arrivals [clock_arrivals $pins]
    report_port_spread "port clocks before" $arrivals
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set high [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
        set groups {}
        foreach entry $arrivals {
            lassign $entry pin arrival
            if {$arrival < $high - $window} { dict lappend groups [sta::sta_to_db_net [get_nets -of_objects $pin]] $pin }
        }
        if {![dict size $groups]} break
        dict for {net loads} $groups {
            set x 0
            set y 0
            foreach pin $loads {
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
                -location $location -buffer_name port_clock_buffer_${count}_ -net_name port_clock_net_${count}_]]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr count
        }
        set arrivals [clock_arrivals $pins]
        report_port_spread "port clocks round $round, [dict size $groups] nets delayed" $arrivals
    }
    return $count
}

set before [net_pins]
set footprints {}
foreach inst [$block getInsts] { dict set footprints [$inst getName] [footprint [$inst getMaster]] }
# The global router follows the edits from here on: on a routed database,
# swapMaster crashed in the router's addDirtyNet without it (eco_vt.tcl).
# Its routes are not used.
global_route -start_incremental
set moved [move_capture_gates]
incr moved [split_far_clock_loads [expr {30 * [$block getDbUnitsPerMicron]}]]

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
incr moved [balance_port_clocks core_clk 50 4]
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

    # Cells that were there before and kept their footprint are held in
    # place, so that legalization moves only new and resized cells and
    # their nets alone lose their wires. Cells in the channel fences stay
    # free: with them held, the legalizer put some new fence members outside
    # their fence (DPL-0008 in a trial on the global-route database).
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $footprints $name] || [dict get $footprints $name] ne [footprint [$inst getMaster]]} continue
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    puts "eco: round $round, [llength $held] cells held in place"
    detailed_placement -max_displacement {100 100}
    foreach inst $held { $inst setPlacementStatus PLACED }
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
