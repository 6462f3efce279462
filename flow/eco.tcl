# ------------------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
read_flow_sdc
set_parasitics
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set block [ord::get_db_block]
set reports $::env(REPORTS)


set before [net_pins]
# The global router follows the edits from here on: on a routed database,
# swapMaster crashed in the router's addDirtyNet without it (eco_vt.tcl).
# Its routes are not used.
global_route -start_incremental
# The read-capture gates of state banks 0 and 1 are not moved onto their
# macro gates' nets any more, as the ECO did from run hold-1 on: the tree
# stage now moves every clock gate to the net that brings its registers to
# the mean (balance_gates in balance.tcl), and route-6 met hold without it.
set moved [split_far_clock_loads [expr {30 * [$block getDbUnitsPerMicron]}] eco]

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
report_port_registers core_clk "eco: routed"

# ------------------------------------------------------------------------------
# Port register clocks
# ------------------------------------------------------------------------------

# See port_clocks.tcl. The moved registers' nets lose their wires, and the
# layout is extracted again, so that those nets are estimated and the rest
# keep their routed parasitics.
set pulled [pull_port_clocks core_clk 15e-12 25e-12 90 eco]
incr moved [llength $pulled]
incr moved [remove_input_hold_cells eco]
# read_routed_parasitics defined the extraction corner unless it read given SPEFs.
if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} { define_process_corner -ext_model_index 0 X }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco_pulled.spef
estimate_parasitics -placement
read_spef -corner ss $reports/eco_pulled.spef
read_spef -corner ff $reports/eco_pulled.spef
report_port_registers core_clk "eco: port clocks pulled"
report_corner_slack "eco: port clocks pulled"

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

# The slew margin covers the change from estimates to routed wires: after
# route-6, 307 pins at SS broke the 320 ps limit on nets that the global
# route's repair had met with none (signoff-8). Hold repair may use the
# kit's delay cells (HB1 to HB4), which the flow otherwise bars with the
# other *xp* cells: on the global-route database of run grt-5 they mended
# the same 890 endpoints with 910 cells against 1,699 buffers. A hold margin
# of 15 ps took 8,756 endpoints into repair in run eco-3, against 991 that
# failed; 5 ps left FF hold at -9.8 ps after routing (run eco-fix-1), so the
# margin is 8 ps.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 0
repair_design -slew_margin 25 -cap_margin 20
puts "eco: [join_channel_fences] buffers joined the channel fences"

# Every cell may move in legalization: eco_route.tcl routes every net again,
# so holding the old cells saves no routing. With them held (LOCKED), so
# that only new and resized cells moved, the legalizer moved wire buffers of
# the slew repair up to 81 um (run eco-7, first attempt), and cells up to
# 83 um in run eco-6.
set places [placement_snapshot]
detailed_placement -max_displacement {100 100}
report_moves "eco: legalized" $places
check_placement -verbose
report_corner_slack "eco: repaired, legalized"

# Every net whose pins changed or moved loses its wires, which marks it for
# eco_route.tcl. The global routing is done there, for the whole design: the
# incremental global route of the changed nets (global_route -end_incremental)
# ran on one thread, disabling the macro clock nets' non-default rules one by
# one, and had not ended after 70 minutes with 17,292 nets (run eco-3) nor
# after 40 minutes with 11,229 (run eco-4).
set rerouted [destroy_changed_wires $before]
puts "eco: $rerouted nets to route again"

# Detailed routing runs in a session of its own (eco_route.tcl), as in the
# rest of the flow. In this one, with the timing views and parasitics loaded,
# it reached 45 GB and stopped with a segmentation fault (run eco-1).
write_db $::env(OUTPUT_ODB)
