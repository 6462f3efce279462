# ------------------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair at SS and FF
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] balance.tcl]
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

foreach corner {ss ff} {
    puts "cts: clock skew at $corner"
    report_clock_skew -setup -scenes $corner -digits 1
}
report_clock_latency_spread
report_corner_slack "cts: tree"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

puts "cts: [join_channel_fences] clock buffers joined the channel fences"
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 20
# The SRAM inputs need about 50 ps of hold at each corner.
repair_timing -hold -hold_margin 5 -setup_margin 0
puts "cts: [join_channel_fences] buffers joined the channel fences"
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_corner_slack "cts: repaired"

write_db $::env(OUTPUT_ODB)
