# ------------------------------------------------------------------------------
# scan.tcl: scan chains stitched by location
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan ties
# ------------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} continue
    set net [[$inst findITerm L] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
}
puts "scan: $removed scan ties removed"

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk cfg_clk}} { error "scan: [$inst getName] is clocked from '$port', neither core_clk nor cfg_clk" }
    dict lappend domains $port $inst
}
dict for {port flops} $domains { puts "scan: [llength $flops] flops on $port" }

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# A chain runs north through the west half of its area and back south through
# the east half, so it starts and ends near the south edge, where the scan
# pins are. Within a half, flops are taken in bands of 3 um, east and west by
# turns.
set band [expr {round(3.0 * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops upward} {
    global band
    set bands {}
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend bands [expr {$y / $band}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {!$east} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set east [expr {!$east}]
    }
    return $order
}

proc loop_order {flops} {
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    return [concat [snake $west 1] [lreverse [snake [lreverse $east] 0]]]
}

# The core_clk flops are cut into eight stripes of equal count, west to east.
set core_flops [lsort -integer -index 0 [lmap inst [dict get $domains core_clk] { list [lindex [centre $inst] 0] $inst }]]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $core_count / 8}]
    set last  [expr {($chain + 1) * $core_count / 8 - 1}]
    lappend chains [loop_order [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]]
}
lappend chains [loop_order [dict get $domains cfg_clk]]

# A chain must not end on the first stage of a synchronizer (its D comes from
# another domain or a pin), or that stage would drive the scan_out pin too.
proc first_stage {inst} {
    regexp {^(u_clock_reset\.u_[a-z_]+|u_cdc\.u_[a-z]+_sync)\.stage\\?\[0\\?\]} [$inst getName]
}

set fixed {}
foreach order $chains {
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} { incr end -1 }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    lappend fixed $order
}
set chains $fixed

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# scan_out is driven low by the RTL through its port buffer: the buffer input
# is taken off the tie and joined to the chain's last flop.
proc output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $qn connect $net
    }
    return $net
}

# In func the last flops hold unknown data after a reset, since most have no
# reset, so each scan_out is gated by test_mode and reads 0 outside test.
set test_buffer [$block findInst test_mode_input]
if {$test_buffer ne "NULL"} {
    set test_net [[$test_buffer findITerm Y] getNet]
} else {
    set test_net [[$block findBTerm test_mode] getNet]
}
if {$test_net eq "NULL"} { error "scan: no test_mode net" }
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_[lindex $vt_tags 0]]

proc gate_output {index net near} {
    global block test_net gate_master
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_net
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    lassign [$near getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $gated
}

set ties {}
set index 0
foreach order $chains {
    set port_in [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $net
        set net [output_net $inst]
    }

    set out_net [$port_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        lappend ties [$input getNet]
        $input disconnect
        $input connect [gate_output $index $net $driver]
    } else {
        if {$driver ne ""} { error "scan: scan_out\[$index\] is driven by [$driver getName], not a port buffer" }
        $port_out disconnect
        odb::dbNet_destroy $out_net
        $port_out connect [gate_output $index $net [lindex $order end]]
    }
    incr index
}

# Tie cells left without a load
foreach net [lsort -unique $ties] {
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {![string match TIELO* [[$inst getMaster] getName]]} { error "scan: [$inst getName] drove scan_out" }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Every scan flop has its SI on a chain.
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain"
    }
}

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# Each flop has only QN, so a chain inverts once per flop.
set list_file $::env(SCAN_CHAINS)
set out [open $list_file w]
puts $out "# Generated by flow/scan.tcl from $::env(INPUT_ODB)"
puts $out "# Scan chains in shift order: chain, position from scan_in, flop instance (database name)."
puts $out "# Every flop is SDFH (QN only), so each stage inverts the shifted bit."
set index 0
foreach order $chains {
    set length [llength $order]
    set domain [expr {$index < 8 ? "core_clk" : "cfg_clk"}]
    puts $out [format "# chain %d: scan_in\[%d\] -> scan_out\[%d\], %s, %d flops, %d inversions" $index $index $index $domain $length $length]
    puts [format "scan: chain %d on %s, %d flops, ends at %s" $index $domain $length [[lindex $order end] getName]]
    incr index
}
set index 0
foreach order $chains {
    set position 0
    foreach inst $order {
        puts $out "$index $position [$inst getName]"
        incr position
    }
    incr index
}
close $out

# ------------------------------------------------------------------------------
# Scan input buffers, repair and legalization
# ------------------------------------------------------------------------------

set port_buffer BUFx4_ASAP7_75t_[lindex $vt_tags 0]
for {set index 0} {$index < 9} {incr index} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets "scan_in\[$index\]"] -buffer_name scan_in_${index}_input
}

# The stitched nets join flops across each stripe, and the first and last
# link reach the south pins. repair_design buffers the long ones; it passes
# over nets under case analysis, so scan_enable is freed while it runs.
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_enable]
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_ODB)
