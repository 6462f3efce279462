# ------------------------------------------------------------------------------
# load.tcl: kit views and parasitic settings for every stage
# ------------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) { lappend vt_tags [string map {VT ""} $vt] }

proc read_views {{with_lef 1}} {
    global platform vt_tags
    if {$with_lef} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach tag $vt_tags { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
        read_lef $platform/lef/fakeram_256x128.lef
        read_lef $platform/lef/fakeram_32x46.lef
    }
    source $platform/liberty_suppressions.tcl
    foreach vt $::env(ASAP7_USE_VT) {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram_32x46.lib
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis
    # (PSM-0021). Use the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Kit cells kept out of repair, as in synthesis
proc set_flow_dont_use {} {
    foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells $pattern] }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (test_mode
# in shift), which leaves the gated registers untimed; sign-off times them.
# The flow's own sessions release those SE pins to 0, where the gate passes the
# clock all the same because its enable is not constant.
proc release_held_clock_gates {} {
    suppress_message STA 1521
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/SE]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            set_case_analysis 0 $pin
            incr released
        }
    }
    if {$released} { puts "released $released clock gates held open by test_mode" }
}
