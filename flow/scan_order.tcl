# ------------------------------------------------------------------------------
# scan_order.tcl: scan chains ordered again once the clock tree is built
# ------------------------------------------------------------------------------

# scan.tcl stitches each chain by location before the tree exists, in bands of
# 3 um, so most links join flops on different leaves of the tree. After the
# tree of run cts-5, 5,638 endpoints missed hold at SS or FF, most of them SI
# pins, and hold repair inserted 8,468 buffers. Here each chain keeps its
# flops but takes them leaf by leaf: the flops of one clock net follow one
# another in their old order, and the leaves follow the mean of their flops'
# old positions, so the chain keeps its route through its stripe. A link
# then crosses leaves only where one leaf's flops end.
#
# The chain's first and last flops are registers on port paths (scan_in to
# the first SI, the last QN to scan_out), which sign-off holds near the mean
# clock arrival. Each end is taken from the flops within 15 um of the old end
# whose arrival at SS lies nearest the mean of the registers. A chain still
# ends on no synchronizer's first stage.
#
# Needs: balance.tcl (latency_at, mean_register_latency), a propagated clock
# and parasitics estimated on the built tree.

proc scan_first_stage {name} {
    regexp {^(u_clock_reset\.u_[a-z_]+|u_cdc\.u_[a-z]+_sync)\.stage\\?\[0\\?\]} $name
}

proc scan_read_chains {path} {
    set block [ord::get_db_block]
    set chains {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[scan $line "%d %d %s" chain position name] != 3} { error "scan_order: unparsed line '$line' in $path" }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan_order: $name of chain $chain is not in the database" }
        if {[llength [dict keys $chains]] <= $chain} { dict set chains $chain {} }
        if {[llength [dict get $chains $chain]] != $position} { error "scan_order: chain $chain is not in order at $position" }
        dict lappend chains $chain $inst
    }
    close $file
    if {[dict size $chains] != 9} { error "scan_order: [dict size $chains] chains in $path, 9 expected" }
    return $chains
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The flop within reach of the old end whose arrival lies nearest the mean
proc scan_pick_end {order end_index target reach exclude tail} {
    set old [lindex $order $end_index]
    set best $old
    set best_cost 1e30
    foreach inst $order {
        if {$inst in $exclude} continue
        if {$tail && [scan_first_stage [$inst getName]]} continue
        if {[scan_distance $inst $old] > $reach} continue
        set arrival [latency_at [$inst getName]/CLK]
        if {$arrival eq ""} continue
        set cost [expr {abs($arrival - $target)}]
        if {$cost < $best_cost} { set best_cost $cost; set best $inst }
    }
    return $best
}

# Buffers between a pin and the flop QN or port buffer that drives it
proc scan_link_buffers {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match scan_in_*_input [$driver getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

proc scan_net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    return $loads
}

proc reorder_scan_chains {chains_in chains_out} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {15 * $dbu}]
    set chains [scan_read_chains $chains_in]
    set targets [dict create core_clk [mean_register_latency core_clk] cfg_clk [mean_register_latency cfg_clk]]
    set orders {}
    set removed 0
    dict for {index order} $chains {
        set clock [expr {$index < 8 ? "core_clk" : "cfg_clk"}]
        set target [dict get $targets $clock]
        set head [scan_pick_end $order 0 $target $reach {} 0]
        set tail [scan_pick_end $order end $target $reach [list $head] 1]
        set rank {}
        set position 0
        foreach inst $order { dict set rank $inst $position; incr position }

        # Leaves in the order of their flops' mean position
        set leaves {}
        foreach inst $order {
            if {$inst eq $head || $inst eq $tail} continue
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set keyed {}
        dict for {leaf flops} $leaves {
            set sum 0
            foreach inst $flops { incr sum [dict get $rank $inst] }
            lappend keyed [list [expr {double($sum) / [llength $flops]}] $flops]
        }
        set new [list $head]
        foreach item [lsort -real -index 0 $keyed] { lappend new {*}[lindex $item 1] }
        lappend new $tail
        if {[llength $new] != [llength $order]} { error "scan_order: chain $index lost flops" }

        # Count links that cross leaves, before and after
        set crossings {}
        foreach list [list $order $new] {
            set count 0
            for {set k 1} {$k < [llength $list]} {incr k} {
                if {[[[lindex $list $k] findITerm CLK] getNet] ne [[[lindex $list [expr {$k - 1}]] findITerm CLK] getNet]} { incr count }
            }
            lappend crossings $count
        }

        # Restitch: the new head takes the old head's scan input, the gate at
        # scan_out takes the new tail, and repair buffers that served only the
        # old links go.
        set in_net [[[lindex $order 0] findITerm SI] getNet]
        set gate [$block findInst scan_out_gate_$index]
        if {$gate eq "NULL"} { error "scan_order: no scan_out_gate_$index" }
        set gate_pin [$gate findITerm A]
        set buffers [scan_link_buffers $gate_pin]
        foreach inst $order {
            if {$inst ne [lindex $order 0]} { lappend buffers {*}[scan_link_buffers [$inst findITerm SI]] }
            [$inst findITerm SI] disconnect
        }
        $gate_pin disconnect
        set buffers [lsort -unique $buffers]
        set changed 1
        while {$changed} {
            set changed 0
            foreach buffer $buffers {
                if {[dict exists $::scan_removed $buffer]} continue
                set out [[$buffer findITerm Y] getNet]
                if {$out ne "NULL" && [scan_net_loads $out]} continue
                odb::dbInst_destroy $buffer
                if {$out ne "NULL"} { odb::dbNet_destroy $out }
                dict set ::scan_removed $buffer 1
                incr removed
                set changed 1
            }
        }
        [[lindex $new 0] findITerm SI] connect $in_net
        for {set k 1} {$k < [llength $new]} {incr k} {
            set qn [[lindex $new [expr {$k - 1}]] findITerm QN]
            if {[$qn getNet] eq "NULL"} { error "scan_order: [[lindex $new [expr {$k - 1}]] getName] has no QN net" }
            [[lindex $new $k] findITerm SI] connect [$qn getNet]
        }
        $gate_pin connect [[[lindex $new end] findITerm QN] getNet]
        puts [format "scan_order: chain %d, %d flops, %d leaves, links across leaves %d before and %d after, ends %s and %s" \
            $index [llength $new] [dict size $leaves] [lindex $crossings 0] [lindex $crossings 1] [$head getName] [$tail getName]]
        dict set orders $index $new
    }
    puts "scan_order: $removed scan link buffers removed"

    set out [open $chains_out w]
    puts $out "# Generated by flow/cts.tcl (flow/scan_order.tcl) from $chains_in: the chains ordered again by clock leaf."
    puts $out "# Scan chains in shift order: chain, position from scan_in, flop instance (database name)."
    puts $out "# Every flop is SDFH (QN only), so each stage inverts the shifted bit."
    dict for {index order} $orders {
        set length [llength $order]
        set domain [expr {$index < 8 ? "core_clk" : "cfg_clk"}]
        puts $out [format "# chain %d: scan_in\[%d\] -> scan_out\[%d\], %s, %d flops, %d inversions" $index $index $index $domain $length $length]
    }
    dict for {index order} $orders {
        set position 0
        foreach inst $order {
            puts $out "$index $position [$inst getName]"
            incr position
        }
    }
    close $out
}
set ::scan_removed [dict create]
