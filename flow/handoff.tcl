# ------------------------------------------------------------------------------
# handoff.tcl: views of the final layout for chip integration
# ------------------------------------------------------------------------------
#
# One session for each mode and corner, with that corner's Liberty alone: with
# several corners loaded, a fast view gets the slow corner's clock-to-output.
#
#   MODE=func  CORNER=SS  extracts the layout and writes the SPEF, the
#                         abstract LEF, the SS timing model and the SDC
#   MODE=func  CORNER=FF  reads that SPEF; writes the FF timing model and SDC
#   MODE=shift CORNER=..  reads that SPEF; writes the SDC
#
# The kit has one extraction rule set, so one SPEF serves both corners.

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUTPUT_DIR)
set design $::env(DESIGN)
file mkdir $out

if {$corner ni {SS FF}} { error "handoff: CORNER must be SS or FF, not $corner" }
if {$mode ni {func shift}} { error "handoff: MODE must be func or shift, not $mode" }

source $platform/liberty_suppressions.tcl
# The same five files of each Vt as the flow's corners (corners.tcl); the kit
# also ships a later SIMPLE view at FF that the flow does not read.
foreach vt $::env(ASAP7_USE_VT) {
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set lib $platform/lib/NLDM/asap7sc7p5t_[format $part $vt $corner]
        if {![file exists $lib]} { error "handoff: $lib is missing" }
        read_liberty $lib
    }
}
# The SRAMs have one view, which serves both corners.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(INPUT_ODB)

set spef $out/$design.spef
if {$mode eq "func" && $corner eq "SS"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
if {![file exists $spef]} { error "handoff: $spef is missing; run MODE=func CORNER=SS first" }
read_spef $spef

# The timing model's arcs start and end at the ports: the integrating level
# adds its own drivers, so the SDC's driving cells are left out here (each
# would add its delay to every input arc).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set tag [string tolower $corner]
write_sdc -digits 4 $out/${design}_${mode}_$tag.sdc
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$tag $out/${design}_$tag.lib
}
report_checks -path_delay min_max -digits 1
puts "handoff: $mode $corner written to $out"
