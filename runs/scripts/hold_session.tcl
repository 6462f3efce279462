# hold_session.tcl: the session that the hold-1 analysis scripts share
# (runs/hold-1.rst): both corners' views, INPUT_ODB, func constraints with the
# scan enable free and shift setup left out, and the flow's wire settings, as
# in flow/global_route.tcl. Each script sources it, then estimates parasitics.
set hold_root [file join [file dirname [info script]] .. ..]
source [file join $hold_root flow load.tcl]
source [file join $hold_root flow corners.tcl]
read_corner_views
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_sdc [file join $hold_root constraints func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_enable]
set_false_path -setup -to [get_pins */SI]
set_parasitics
set_wire_rc -clock -layer M5
