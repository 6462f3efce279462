# ------------------------------------------------------------------------------
# corners.tcl: SS and FF views, slack by corner, channel fences
# ------------------------------------------------------------------------------

# Slow and fast Liberty in one session, as the corners ss and ff. The SRAMs
# have one view, which serves both.
proc read_corner_views {} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners ss ff
    set parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
               SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
    foreach {corner tag} {ss SS ff FF} {
        foreach vt $::env(ASAP7_USE_VT) {
            foreach part $parts { read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $part $vt $tag] }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
    }
}

# WNS and TNS of each clock at each corner, setup and hold
proc report_corner_slack {label} {
    foreach corner {ss ff} {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set worst 1e30
                set total 0.0
                set failing 0
                foreach path [find_timing_paths -path_delay $side -scenes $corner -to $clock -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [$path slack]
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
                }
                puts [format "%s: %s %s %-8s WNS %8.1f ps  TNS %10.1f ps  %d failing" $label $corner $check $name \
                    [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
            }
        }
    }
}

# A buffer whose loads all lie in one channel (or, for one that drives only
# SRAM pins, whose driver does) joins that channel's fence, so that
# legalization keeps it beside them. Clock and hold buffers come here. Other
# than a clock buffer, only a buffer that stands within 2 um of the fence
# joins: one farther out is a repeater on the way to the channel. When every
# such buffer joined, the legalization after this pass's tree moved 925 cells
# more than 10 um, the farthest of them buffers carried into their fences
# (scan_in_5's input buffer 148 um, placement repeaters 116 um), and setup
# TNS at SS went from -52.6 ns to -134.3 ns (cts-6). Clock buffers join
# wherever the tree put them: kept out, the legalizer moved some 72 um from
# their registers in the channel.
proc fence_box {group} {
    set region [$group getRegion]
    if {$region eq "NULL"} { return "" }
    set box [lindex [$region getBoundaries] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc join_channel_fences {} {
    set joined 0
    set slack [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        # A fixed cell (the tree's, once legalized) stays as it is: joined
        # where it stands outside its fence, it fails the region check.
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        set drivers {}
        foreach other [[$output getNet] getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner isBlock]} continue
            set group [$owner getGroup]
            dict set loads [expr {$group eq "NULL" ? "" : [$group getName]}] $group
        }
        if {![dict size $loads]} {
            set input [$inst findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
            foreach other [[$input getNet] getITerms] {
                if {![$other isOutputSignal]} continue
                set group [[$other getInst] getGroup]
                dict set loads [expr {$group eq "NULL" ? "" : [$group getName]}] $group
            }
        }
        if {[dict size $loads] == 1 && [lindex [dict keys $loads] 0] ne ""} {
            set group [lindex [dict values $loads] 0]
            set box [fence_box $group]
            if {$box eq ""} continue
            lassign $box x0 y0 x1 y1
            lassign [$inst getLocation] x y
            if {[[$output getNet] getSigType] ne "CLOCK" && ($x < $x0 - $slack || $x > $x1 + $slack || $y < $y0 - $slack || $y > $y1 + $slack)} continue
            $group addInst $inst
            incr joined
        }
    }
    return $joined
}
