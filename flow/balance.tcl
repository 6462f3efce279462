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
