# ------------------------------------------------------------------------------
# detail_route.tcl: detailed routing on the global routes
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)
set_parasitics

set reports $::env(REPORTS)
file mkdir $reports

# set_routing_layers keeps signals on M2 to M7 (M1 only for pin access),
# and M8 and M9 carry the supply mesh alone.
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $reports/drt_antennas.rpt
if {![design_is_routed]} { error "detail_route: some nets are not routed" }
report_design_area

write_db $::env(OUTPUT_ODB)
