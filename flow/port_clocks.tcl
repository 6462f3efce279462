# ------------------------------------------------------------------------------
# port_clocks.tcl: port register clocks brought to the registers' mean arrival
# ------------------------------------------------------------------------------
#
# Sign-off holds the registers on port paths within 41.65 ps (5% of the
# period) of the mean clock arrival over all of a clock's registers. The tree
# stage (balance_port_clocks in balance.tcl) evens out the port registers
# among themselves, within 50 ps of the latest of them, and so moves them
# later: after it they stood at 524 to 574 ps at SS against a mean of
# 453 ps over all registers (cts-6), and on route-6's layout at 474 to 622 ps
# against 440 ps (signoff-9). The input paths into those late registers then
# took hold buffers, such as a 165 ps delay cell behind corr_ready, which
# made the worst setup path.
#
# On the routed database each late port register moves to an earlier net of
# its own clock domain (the buffered tree below its clock gate, or below the
# clock port for a register without a gate), behind a new buffer of its own
# beside it. The registers of one net move together. Returns the names of
# the nets that changed, whose wires are destroyed. Nothing crosses a clock
# gate, so every register keeps its enable. The procedures of balance.tcl
# (sourced first) give the arrivals and the trees.

# The net at the top of a clock net's domain: up through buffers to the net
# that a clock gate or the clock port drives
proc clock_domain_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} { return $net }
        set net $input
    }
    error "port_clocks: no domain root above [$net getName] within 64 levels"
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [lindex [$pin getBoxes] 0]
            return [list [$box xMin] [$box yMin]]
        }
    }
    return ""
}

# Moves the late port registers of a clock. Each group of registers on one net
# whose mean arrival at SS lies more than tolerance after the target goes to
# the net of its domain from which it is expected nearest the target. The
# expected arrival is the net's driver arrival plus the new buffer (stage,
# 25 ps at SS for a BUFx4f with ten registers in run signoff-9) plus 0.2 ps
# for each um from that driver. Nets whose driver stands over reach away are
# left out.
proc pull_port_clocks {clock tolerance stage reach prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max
    set target [mean_register_latency $clock]
    set groups {}
    set late 0
    set pins [port_registers $clock]
    if {![llength $pins]} { error "$prefix: no port registers on $clock" }
    foreach pin $pins {
        set name [get_full_name $pin]
        set arrival [latency_at $name]
        if {$arrival eq ""} { error "$prefix: no clock arrival at $name" }
        if {$arrival <= $target + $tolerance} continue
        incr late
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
        if {$iterm eq "NULL"} { error "$prefix: $name is not in the database" }
        dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival]
    }
    puts [format "%s: %d port registers of %s, %d more than %.1f ps after the mean of %.1f ps at ss" \
        $prefix [llength $pins] $clock $late [expr {$tolerance * 1e12}] [expr {$target * 1e12}]]

    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    if {$master eq "NULL"} { error "$prefix: no BUFx4f_ASAP7_75t_L" }
    set changed {}
    set emptied {}
    set count 0
    dict for {net_name members} $groups {
        set net [$block findNet $net_name]
        set x 0
        set y 0
        set times {}
        foreach member $members {
            lassign $member iterm arrival
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
            lappend times $arrival
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set now [mean $times]

        lassign [clock_tree_below [clock_domain_root $net]] candidates
        set best ""
        set best_cost 1e30
        foreach candidate $candidates {
            if {$candidate eq $net} continue
            set driver [driver_latency $candidate]
            set place [driver_location $candidate]
            if {$driver eq "" || $place eq ""} continue
            lassign $place dx dy
            set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
            if {$distance > $reach} continue
            set expected [expr {$driver + $stage + 0.2e-12 * $distance}]
            if {$expected >= $now - 5e-12} continue
            set cost [expr {abs($expected - $target)}]
            if {$cost < $best_cost} { set best_cost $cost; set best [list $candidate $expected $distance] }
        }
        if {$best eq ""} {
            puts [format "%s: %d registers on %s at %.1f ps: no earlier net of the domain within %d um" \
                $prefix [llength $members] $net_name [expr {$now * 1e12}] $reach]
            continue
        }
        lassign $best to expected distance
        # The buffer and its net are made in the database alone: the resizer's
        # insert_buffer stopped on EST-0104 (inconsistent parasitics) after
        # the first registers had moved. The caller estimates again.
        set buffer [odb::dbInst_create $block $master ${prefix}_port_pull_buffer_${count}_]
        if {$buffer eq "NULL"} { error "$prefix: cannot make ${prefix}_port_pull_buffer_${count}_ (name in use?)" }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set new_net [odb::dbNet_create $block ${prefix}_port_pull_net_${count}_]
        if {$new_net eq "NULL"} { error "$prefix: cannot make ${prefix}_port_pull_net_${count}_ (name in use?)" }
        $new_net setSigType CLOCK
        [$buffer findITerm A] connect $to
        [$buffer findITerm Y] connect $new_net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        foreach touched [list $net $to] {
            set wire [$touched getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts [format "%s: %d registers from %s at %.1f ps to %s (%.1f um), expected %.1f ps" \
            $prefix [llength $members] $net_name [expr {$now * 1e12}] [$to getName] $distance [expr {$expected * 1e12}]]
        lappend changed [$net getName] [$to getName]
        incr count
        lappend emptied $net
    }
    # A clock buffer left with no load goes, and so on up its branch.
    set removed 0
    foreach net $emptied {
        while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [lindex [$net getITerms] 0]
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} break
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input eq "NULL"} break
            set wire [$input getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend changed [$input getName]
            set net $input
        }
    }
    puts "$prefix: $count buffers added, $removed clock buffers left without loads removed"
    return [lsort -unique $changed]
}

# Spread of the port registers' arrivals at SS about the mean of all registers
proc report_port_registers {clock prefix} {
    sta::worst_slack_cmd max
    set target [mean_register_latency $clock]
    set worst 0.0
    set worst_name ""
    set over 0
    set pins [port_registers $clock]
    foreach pin $pins {
        set arrival [latency_at [get_full_name $pin]]
        set off [expr {abs($arrival - $target)}]
        if {$off > 41.65e-12} { incr over }
        if {$off > $worst} { set worst $off; set worst_name [get_full_name $pin] }
    }
    puts [format "%s: %s port registers at ss: worst %.1f ps from the mean of %.1f ps (%s), %d of %d over 41.65 ps" \
        $prefix $clock [expr {$worst * 1e12}] [expr {$target * 1e12}] $worst_name $over [llength $pins]]
}

# ------------------------------------------------------------------------------
# Delay cells behind the inputs
# ------------------------------------------------------------------------------

# The kit's delay cells (HB1 to HB4) in the buffer trees that the data inputs
# drive. They were put there for hold against the late port registers, and
# the hold repair that follows the pull puts back what the new arrivals need.
proc input_hold_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set nets [list [$bterm getNet]]
        for {set index 0} {$index < [llength $nets] && $index < 10000} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|HB)} $master]} continue
                if {[string match HB* $master]} { dict set cells [$inst getName] 1 }
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return [dict keys $cells]
}

# Each cell is taken out in the database: its loads join its input net. The
# resizer's remove_buffers stopped on GRT-0703 in the incremental global
# route of the merged nets. The caller estimates again.
proc remove_input_hold_cells {prefix} {
    set block [ord::get_db_block]
    set names [input_hold_cells]
    set removed 0
    set changed {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "$prefix: delay cell $name not found" }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
        set loads {}
        foreach iterm [$output getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        set wire [$input getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr removed
    }
    puts "$prefix: $removed of [llength $names] delay cells behind the inputs removed"
    return $removed
}
