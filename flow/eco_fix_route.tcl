# ------------------------------------------------------------------------------
# eco_fix_route.tcl: incremental routing of a second, small ECO round
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set_parasitics

set block [ord::get_db_block]
set reports $::env(REPORTS)

# Open nets
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr open }
}
puts "eco_fix_route: $open nets without wires"

# A second round changes a few dozen nets, so the other wires stay and the
# router works from the new guides alone.
if {$open > 0} {
    detailed_route \
        -output_drc $reports/5_eco_fix_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
}
if {![design_is_routed]} { error "eco_fix_route: some nets are not routed" }

# Slack on the extracted layout
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -to [get_pins */SI]
unset -nocomplain ::env(SPEF_SS) ::env(SPEF_FF)
read_routed_parasitics $reports/eco_fix.spef
report_design_area
report_corner_slack "eco fix: repaired"

write_db $::env(OUTPUT_ODB)
