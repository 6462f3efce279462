# ------------------------------------------------------------------------------
# eco_fix_route.tcl: detailed routing after eco_fix.tcl's repair
# ------------------------------------------------------------------------------
#
# Runs eco-fix-2 and pa1 routed only the nets that the repair changed, with
# every other wire in place. The router then swept the whole die in its first
# iteration all the same (21,438 and 51,090 violations), and stopped with
# DRT-1231 (a pin without access point) on pins of nets that the repair had
# not touched, once for each call: a new call restarts that iteration, and
# neither try finished. The router raises it where none of a pin's access
# points lies inside the routing box at hand; in its incremental mode a net
# that has wires is set up from its old wire ends, not from its guides. Why
# the named pins' access points fell outside is known for one of the four
# (run eco-fix-3's record).
#
# Here every signal wire goes, clock nets' too, and the router routes the
# whole design from the global router's guides, which the database keeps for
# every net (the repaired nets' from the incremental global route, the
# others' from the last global route). No net then has old wires to start
# from. In run eco-fix-3 this took 1 h 50 min at 12 threads and ended with
# no marker; setup at SS lost 65 ps and hold up to 13.7 ps against the
# repair's parasitics, so Vt swaps follow (make eco-fix-vt).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set_parasitics
set block [ord::get_db_block]
set reports $::env(REPORTS)
# Report names carry the round's tag (see eco_fix.tcl).
set round [expr {[info exists ::env(ECO_FIX_ROUND)] ? $::env(ECO_FIX_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco_fix" : "eco_fix$round"}]

set open [count_open_nets]
puts "eco_fix_route: $open nets without wires"
if {$open == 0} { error "eco_fix_route: no net without wires; the repair step changed nothing" }

set destroyed 0
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
if {$unguided} { error "eco_fix_route: $unguided nets have no global-route guides" }
puts "eco_fix_route: wires of $destroyed more nets destroyed"

set start [clock seconds]
detailed_route \
    -output_drc $reports/5_${tag}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 64 \
    -verbose 1
puts "eco_fix_route: detailed route in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $reports/${tag}_antennas.rpt
if {![design_is_routed]} { error "eco_fix_route: some nets are not routed" }
report_design_area

# Written before extraction, which drops the router's patch shapes (see
# eco_route.tcl).
write_db $::env(OUTPUT_ODB)

read_flow_sdc
unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
read_routed_parasitics $reports/${tag}_final.spef
report_corner_slack "eco_fix_route: routed"
