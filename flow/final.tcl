# ------------------------------------------------------------------------------
# final.tcl: filler cells, supplies and the views for streaming
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells carry M1 that can break spacing to the
# routed pin-access wires.
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
filler_placement $fillers
global_connect
check_placement -verbose
report_design_area

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db $::env(OUTPUT_ODB)
write_def $::env(OUTPUT_DEF)

# The netlist leaves out taps and fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT_VERILOG)
