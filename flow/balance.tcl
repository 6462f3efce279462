# ------------------------------------------------------------------------------
# balance.tcl: clock gates moved within the built tree to even out arrivals
# ------------------------------------------------------------------------------

# Latency of a pin at the ss corner, midway between early and late
proc latency_at {pin_name} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
    if {![dict size $times]} { return "" }
    return [dict get [lindex [dict values $times] 0] ss]
}

proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# The buffered tree below a net: its nets (with their driving pins), the
# clock gates on it and the register clock pins on it
proc clock_tree_below {root} {
    set nets [list $root]
    set gates {}
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[regexp {^BUF} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [llength [$out getITerms]] > 1} { lappend nets $out }
            } elseif {[$inst isBlock] || [regexp {^SDF} $master]} {
                lappend sinks $iterm
            }
        }
    }
    return [list $nets $gates $sinks]
}

proc driver_latency {net} {
    if {[llength [$net getBTerms]]} { return 0.0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [latency_at [iterm_name $iterm]] }
    }
    return ""
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Each clock gate moves to a net of its parent's tree from which its own
# registers (or its SRAM) come nearest to the target arrival. A net takes at
# most two moved gates, since each slows it. Gates that feed other gates are
# moved apart (which = parents) ahead of the rest (which = leaves).
set gates_added {}

proc balance_gates {root target {which all}} {
    sta::worst_slack_cmd max
    lassign [clock_tree_below $root] nets gates
    set candidates {}
    foreach net $nets {
        set arrival [driver_latency $net]
        if {$arrival eq ""} continue
        lappend candidates [list $net $arrival]
    }
    set moved 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        lassign [clock_tree_below [[$gate findITerm GCLK] getNet]] - child_gates sinks
        if {$which eq "parents" && ![llength $child_gates]} continue
        if {$which eq "leaves" && [llength $child_gates]} continue
        set times {}
        foreach sink $sinks {
            set time [latency_at [iterm_name $sink]]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} continue
        if {abs([mean $times] - $target) < 8e-12} continue

        set now [driver_latency [$clock_pin getNet]]
        set wanted [expr {$now + $target - [mean $times]}]
        lassign [$gate getLocation] x y
        set best ""
        set best_cost 1e30
        foreach candidate $candidates {
            lassign $candidate net arrival
            if {[dict exists $::gates_added [$net getName]] && [dict get $::gates_added [$net getName]] >= 2} continue
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            set distance 0.0
            if {$driver ne ""} {
                lassign [$driver getLocation] dx dy
                set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
            }
            # 1 ps of arrival weighs as much as 2 um of wire.
            set cost [expr {abs($arrival - $wanted) * 1e12 + 0.5 * $distance}]
            if {$cost < $best_cost} { set best_cost $cost; set best $net }
        }
        if {$best ne "" && $best ne [$clock_pin getNet]} {
            puts [format "balance: %s from %s to %s, registers at %.1f ps, target %.1f" [$gate getName] \
                [[$clock_pin getNet] getName] [$best getName] [expr {[mean $times] * 1e12}] [expr {$target * 1e12}]]
            $clock_pin disconnect
            $clock_pin connect $best
            dict incr ::gates_added [$best getName]
            incr moved
        }
    }
    return $moved
}

# Mean register arrival of a clock at the ss corner
proc mean_register_latency {clock} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend times [dict get $corners ss]
    }
    return [mean $times]
}

# Spread of register and SRAM clock arrivals by clock and corner
proc report_clock_latency_spread {} {
    sta::worst_slack_cmd max
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise] {
            dict for {corner time} $corners { dict lappend macros "$clock $corner" $time }
        }
    }
    dict for {clock pins} $registers {
        foreach corner {ss ff} {
            set times [lsort -real [lmap {pin corners} $pins { dict get $corners $corner }]]
            set line [format "clock %s at %s: registers %.1f to %.1f ps (mean %.1f, spread %.1f)" $clock $corner \
                [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] [expr {[mean $times] * 1e12}] \
                [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
            if {[dict exists $macros "$clock $corner"]} {
                set sram [lsort -real [dict get $macros "$clock $corner"]]
                append line [format ", SRAMs %.1f to %.1f ps" [expr {[lindex $sram 0] * 1e12}] [expr {[lindex $sram end] * 1e12}]]
            }
            puts $line
        }
    }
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
# cts.tcl splits them after the tree, and eco.tcl again on the routed
# database, before its parasitics are read; there the nets lose their wires.
proc split_far_clock_loads {reach prefix} {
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
            -location $location -buffer_name ${prefix}_clock_buffer_${count}_ -net_name ${prefix}_clock_net_${count}_]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts "$prefix: [llength $far] far clock loads of [$net getName] moved behind [$buffer getName] at $location"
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
# the latest. cts.tcl balances them on the tree's estimates, and eco.tcl on
# the routed layout's parasitics.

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

proc report_port_spread {prefix label arrivals} {
    set values [lmap entry $arrivals {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: %s: %d port registers, mean %.1f ps, %.1f to %.1f ps, worst %.1f ps off the mean" \
        $prefix $label [llength $values] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}

proc balance_port_clocks {clock window rounds prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [port_registers $clock]
    if {![llength $pins]} { error "$prefix: no port registers on $clock" }
    set arrivals [clock_arrivals $pins]
    report_port_spread $prefix "port clocks before" $arrivals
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
                -location $location -buffer_name ${prefix}_port_clock_buffer_${count}_ -net_name ${prefix}_port_clock_net_${count}_]]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr count
        }
        set arrivals [clock_arrivals $pins]
        report_port_spread $prefix "port clocks round $round, [dict size $groups] nets delayed" $arrivals
    }
    return $count
}

# ------------------------------------------------------------------------------
# Clock cells held in place, and what legalization moved
# ------------------------------------------------------------------------------

# After the tree's first legalization its buffers and gates are FIRM, which
# the legalizer treats as fixed. In run cts-t3 (on route-5's placement),
# setup went from -17.3 ps to -115.2 ps in the legalization after hold
# repair, which moved cells up to 86.8 um in a channel fence that the delay
# cells had filled; afterwards the root buffer of post bank 2's read-capture
# tree stood 77 um from its gate, and the worst path started below it.
proc fix_clock_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || ![regexp {^(BUF|INV|ICG)} $master]} continue
        set clock [string match ICG* $master]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    return $count
}

proc placement_snapshot {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] { dict set places $inst [$inst getLocation] }
    return $places
}

# The cells that moved farthest since a snapshot
proc report_moves {label places {count 5}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moves {}
    dict for {inst place} $places {
        lassign $place x y
        lassign [$inst getLocation] nx ny
        set distance [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        if {$distance > 10} { lappend moves [list $distance [$inst getName] [[$inst getMaster] getName]] }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    puts "$label: [llength $moves] cells moved more than 10 um"
    foreach move [lrange $moves 0 [expr {$count - 1}]] {
        puts [format "$label: %.1f um %s (%s)" {*}$move]
    }
}
