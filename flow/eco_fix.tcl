# ------------------------------------------------------------------------------
# eco_fix.tcl: a small repair on the routed database
# ------------------------------------------------------------------------------

# The ECO (eco.tcl) routes the whole design again after its repair, and the
# new wires differ from those that the repair saw: after it, hold missed at
# SS and FF and some pins broke the slew limit (run eco-7). This stage repairs
# what is left on the routed parasitics, with the global route of the nets
# that it changes made incrementally; eco_fix_route.tcl then routes in detail.
#
# STEP=extract extracts the routed database and writes the SPEF
#   (ECO_FIX_SPEF). It writes no database: extraction drops the router's
#   patch shapes from the session's copy.
# STEP=repair reads the database again with that SPEF, makes the repairs,
#   legalizes the new and resized cells with the old ones held, removes the
#   wires of every net whose pins changed or moved, routes those nets
#   globally (incremental) and writes the database.
#
# ECO_FIX_ROUND = 1 (the default) is the repair of run eco-fix-3 on the first
# Vt stage's database. ECO_FIX_ROUND = 2 repairs once more on the database of
# the Vt swaps after that repair's route (make eco-fix-2), with the changes
# listed at the repair below; its reports carry the tag eco_fix2.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set step $::env(STEP)
set round [expr {[info exists ::env(ECO_FIX_ROUND)] ? $::env(ECO_FIX_ROUND) : 1}]
if {$round ni {1 2}} { error "eco_fix: ECO_FIX_ROUND is 1 or 2, not $round" }
set tag [expr {$round == 1 ? "eco_fix" : "eco_fix$round"}]
set reports $::env(REPORTS)
set spef $::env(ECO_FIX_SPEF)

read_corner_views
read_db $::env(INPUT_ODB)
read_flow_sdc
set_parasitics
set block [ord::get_db_block]

if {$step eq "extract"} {
    unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
    read_routed_parasitics $spef
    report_corner_slack "eco_fix: routed"
    exit
}
if {$step ne "repair"} { error "eco_fix: unknown STEP $step" }

# ------------------------------------------------------------------------------
# Repair on the routed parasitics
# ------------------------------------------------------------------------------

set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]" }

# Changed nets are estimated (with the margin of eco.tcl), the rest keep their
# routed parasitics.
set_wire_rc -signal -resistance [expr {1.5 * 3.23151e-02}] -capacitance [expr {1.5 * 1.73323e-01}]
estimate_parasitics -placement
read_spef -corner ss $spef
read_spef -corner ff $spef
report_corner_slack "eco_fix: routed"

# The global router follows the edits from here on (see eco.tcl).
global_route -start_incremental

# Port registers, pulled once more toward the mean arrival on the routed
# parasitics (port_clocks.tcl): on eco-vt-4's layout 30 of them were more than
# 41.65 ps from the mean at SS, the worst 67.4 ps (signoff-11). The pull and
# the clock driver swaps below edit the database alone, so the changed nets
# are estimated again and the SPEF read again for the rest.
# Clock pins: sign-off limits their slew to 60 ps at TT. On eco-vt-4's layout
# two registers missed it (91.4 ps), both behind a buffer of the ECO's port
# register pull that drives 2 registers over a long wire (116.9 ps at SS).
# The driver of each clock net with a pin over 75 ps at SS goes one size up,
# before the pull and again on the pull's new nets.
set upsized [upsize_slow_clock_drivers 75.0 eco_fix]
report_port_registers core_clk "eco_fix: routed"
# The pull names its buffers and nets after the round's tag: round 1's names
# are taken on round 2's input.
set pulled [pull_port_clocks core_clk 15e-12 25e-12 90 $tag]
if {[llength $pulled] || $upsized} {
    estimate_parasitics -placement
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    report_port_registers core_clk "eco_fix: port clocks pulled"
    set again [upsize_slow_clock_drivers 75.0 eco_fix]
    if {$again} {
        estimate_parasitics -placement
        read_spef -corner ss $spef
        read_spef -corner ff $spef
    }
    incr upsized $again
}
puts "eco_fix: $upsized clock drivers upsized"

# Slew with a margin, then hold. Setup is left to the Vt swaps: setup repair
# that resizes cells and adds buffers takes each touched net from its routed
# parasitics to an estimate, and on eco-vt-4's layout it went from -26.5 ps
# to -223.2 ps on those estimates. Hold repair may use the kit's delay cells.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
if {$round == 1} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin 10 -setup_margin 0
} else {
    # Round 2, from what signoff-13 measured on round 1's layout:
    # - The functional constraints hold test_mode at 0, and repair_design
    #   passes over a net that carries a constant: 22 of the 43 pins over
    #   the slew limit were SE pins of clock gates on one test_mode net
    #   (net9968, a BUFx16f driving 43 pins over 146 by 81 um, 0.458 ns),
    #   which a repair_design session on that layout left as it was. Sign-off
    #   checks slew on every net, so test_mode is free during slew repair.
    # - The other 21 came out of round 1's repair, with its margin of 10%,
    #   and the whole detailed route after it over the limit; the margin is
    #   now 20%.
    # - The worst of them (0.600 ns) is at the far end of a net that also
    #   feeds a hold cell, so slew is repaired again after hold repair.
    # - The whole detailed route took up to 8.7 ps of hold at SS and 13.7 ps
    #   at FF (run eco-fix-3), and the repair's margin was 10 ps; it is now
    #   12 ps. On round 1's layout 178 endpoints at FF had less than 10 ps
    #   and 1,715 less than 15 ps (560 of them scan inputs), so 15 ps would
    #   add hold cells by the thousand.
    # A session on round 1's routed layout with test_mode free and the 20%
    # margin found 99 slew violations and buffered 95 nets, net9968 among
    # them.
    proc repair_slew_all_nets {} {
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin 20 -cap_margin 10
        set_case_analysis 0 [get_ports test_mode]
    }
    repair_slew_all_nets
    repair_timing -hold -hold_margin 12 -setup_margin 0
    repair_slew_all_nets
}
report_corner_slack "eco_fix: repaired"

# ------------------------------------------------------------------------------
# Legalization with the old cells held
# ------------------------------------------------------------------------------

puts "eco_fix: [join_channel_fences] buffers joined the channel fences"
set held [hold_unchanged_cells $cells_before]
puts "eco_fix: [llength $held] cells held"
# With every old cell held, the legalizer found no place for some new cells
# within 60 um (a hold buffer in a full channel). Old cells within 4 um of a
# new or resized one may move too, unless they are on a clock net.
puts "eco_fix: [free_cells_beside_new 4] cells beside new ones may move"
set places [placement_snapshot]
# In round 2 one new repeater (wire16766) found no place within 60 um and the
# legalizer stopped (DPL-0036); cells that it could not place keep their
# spot, so a second call with a reach of 150 um places those alone.
if {[catch {detailed_placement -max_displacement {60 60}} message]} {
    puts "eco_fix: legalization within 60 um failed ($message), again within 150 um"
    detailed_placement -max_displacement {150 150}
}
report_moves "eco_fix: legalized" $places
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Global routing of the changed nets
# ------------------------------------------------------------------------------

set rerouted [destroy_changed_wires $before]
puts "eco_fix: $rerouted nets to route again"
# See eco_common.tcl: this did not spare the router's stops.
puts "eco_fix: [destroy_neighbour_wires $cells_before 0.3] nets of the cells beside them to route again"
set start [clock seconds]
global_route -end_incremental -congestion_report_file $reports/congestion_$tag.rpt
puts "eco_fix: incremental global route in [expr {[clock seconds] - $start}] s"
write_db $::env(OUTPUT_ODB)
