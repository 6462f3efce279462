# ------------------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair at SS and FF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_sdc $sdc
set_parasitics
# The platform's clock wire (51 ohm/um) is for M2; the trees run on M5.
set_wire_rc -clock -layer M5
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set block [ord::get_db_block]
set lvt [lindex $vt_tags 0]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Each SRAM clock pin hangs alone on its wrapper's clock gate. The pins are
# unhooked while the tree is built, so that the tree builder puts no macro
# tree of its own below the gates, and go back on their nets afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin [$pin getNet]
    $pin disconnect
}

clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$lvt \
    -buf_list [list BUFx4_ASAP7_75t_$lvt BUFx8_ASAP7_75t_$lvt BUFx12f_ASAP7_75t_$lvt] \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

foreach {pin net} $macro_clocks { $pin connect $net }

# A clock gate drives its tree's first buffer, and the tree builder may put
# that buffer far from the gate: in run cts-t1 (on route-5's placement), the
# root buffer of post bank 3's read-capture tree stood 80 um from its
# ICGx2, whose output then rose in 141 ps and 104.5 ps, and the registers
# below it launched 90 ps after the mean (setup -206.5 ps after repair).
# Such a gate gets a BUFx12f of its own beside it.
proc buffer_far_gate_outputs {reach} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        set far 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found lx ly
            if {$found && abs($lx - $x) + abs($ly - $y) > $reach} { set far 1 }
        }
        if {!$far} continue
        set dbu [$block getDbUnitsPerMicron]
        set buffer [sta::sta_to_db_inst [insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -buffer_cell BUFx12f_ASAP7_75t_$::lvt \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name cts_gate_buffer_${count}_]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        puts "cts: [$inst getName] drives [$net getName] through [$buffer getName]"
        incr count
    }
    return $count
}
estimate_parasitics -placement
puts "cts: [buffer_far_gate_outputs [expr {30 * [$block getDbUnitsPerMicron]}]] clock gates buffered"

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# Shift paths get hold repair only with the scan enable free.
unset_case_analysis [get_ports scan_enable]
# Shift paths then count at the functional period too. They shift at 10 ns,
# so the flow repairs only their hold.
set_false_path -setup -to [get_pins */SI]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock gate balancing
# ------------------------------------------------------------------------------

# The tree builder clocks small gated groups (the SRAM wrappers, the
# crossing) up to 60 ps after the lanes, and takes an SRAM gate (its pin
# unhooked) as a sink with no delay below it, so some SRAMs were clocked
# 200 ps before the registers. Each gate of the register tree is moved to
# the tree net that brings its registers, or its SRAM, to the mean arrival.
set target [mean_register_latency core_clk]
puts [format "cts: core_clk registers at %.1f ps on average at ss" [expr {$target * 1e12}]]
set root [[$block findBTerm core_clk] getNet]
puts "cts: [balance_gates $root $target parents] gates with gates below them moved"
estimate_parasitics -placement
puts "cts: [balance_gates $root $target leaves] gates moved"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains by clock leaf, far clock loads and port register clocks
# ------------------------------------------------------------------------------

# See scan_order.tcl. The new links have no buffers; repair_design below
# buffers the long ones.
reorder_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAINS_OUT)
estimate_parasitics -placement

# Far clock loads and port register clocks, as in eco.tcl on the routed
# database (balance.tcl). Done here, the buffers are placed and routed with
# the rest, and the ECO has less to move.
puts "cts: [split_far_clock_loads [expr {30 * [$block getDbUnitsPerMicron]}] cts] clock nets split"
estimate_parasitics -placement
puts "cts: [balance_port_clocks core_clk 50 4 cts] port clock buffers"
estimate_parasitics -placement

foreach corner {ss ff} {
    puts "cts: clock skew at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
}
report_clock_latency_spread
report_corner_slack "cts: tree"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

puts "cts: [join_channel_fences] buffers joined the channel fences after the tree"
set places [placement_snapshot]
detailed_placement -max_displacement {100 100}
report_moves "cts: tree legalized" $places
puts "cts: [fix_clock_cells] clock cells held in place"
estimate_parasitics -placement
report_corner_slack "cts: tree legalized"
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 20
# The SRAM inputs need about 50 ps of hold at each corner.
repair_timing -hold -hold_margin 5 -setup_margin 0
puts "cts: [join_channel_fences] buffers joined the channel fences"
set places [placement_snapshot]
detailed_placement -max_displacement {100 100}
report_moves "cts: repair legalized" $places
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_corner_slack "cts: repaired"

write_db $::env(OUTPUT_ODB)
