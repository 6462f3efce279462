# ------------------------------------------------------------------------------
# three_corners.tcl: SS, TT and FF views for the sessions that set input delays
# as sign-off does
# ------------------------------------------------------------------------------

# The SDC times the input ports from the register nearest the mean clock
# arrival over the session's corners (at_mean_arrival), chosen when it is
# read. Sign-off chooses it over SS, TT and FF on its own parasitics. A
# session that reads the SDC with SS and FF alone, or before the parasitics,
# chooses another register, and its input paths read other figures: on
# eco-vt-7's database -6.5 ps at SS in eco_vt.tcl's session against -15.9 ps
# with a TT corner and the SDC read after the SPEF (run clock-vt-2), and
# -16.2 ps in sign-off (signoff-15). clock_vt.tcl has its own copy of this
# procedure, from the run clock-vt-2.
proc read_three_corner_views {} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners ss tt ff
    set parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach {corner tag} {ss SS tt TT ff FF} {
        foreach vt $::env(ASAP7_USE_VT) {
            foreach part $parts { read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $part $vt $tag] }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
    }
}
