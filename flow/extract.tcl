# ------------------------------------------------------------------------------
# extract.tcl: constraints and parasitics of the routed layout
# ------------------------------------------------------------------------------

# OpenRCX keeps what it extracts in the database, and STA reads it only from a
# SPEF. Read each corner's SPEF by name (SPEF_SS, SPEF_FF, such as sign-off's
# own extraction) where they are given, else extract with the kit's rules and
# read that one file for both corners.
proc read_routed_parasitics {spef} {
    global platform
    if {[info exists ::env(SPEF_SS)] && [info exists ::env(SPEF_FF)]} {
        read_spef -corner ss $::env(SPEF_SS)
        read_spef -corner ff $::env(SPEF_FF)
        puts "parasitics: $::env(SPEF_SS) at ss, $::env(SPEF_FF) at ff"
        return
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    puts "parasitics: extracted to $spef, read at ss and ff"
}

# The functional constraints of the sessions on the routed layout, with the
# tree built and the scan enable free. The shift paths then count at the
# functional period too; they shift at 10 ns, so only their hold is repaired.
set flow_sdc [file join [file dirname [info script]] .. constraints func.sdc]
proc read_flow_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_enable]
    set_false_path -setup -to [get_pins */SI]
}
