# ------------------------------------------------------------------------------
# eco_vt.tcl: threshold-voltage swaps on the routed database, no new wires
# ------------------------------------------------------------------------------

# The kit's LVT, RVT and SLVT cells of one function and size share their
# layout, so a swap between them leaves every pin and wire where it is. Setup
# repair that may only swap Vt therefore needs no routing, and the timing it
# reports is the routed timing.
#
# STEP=find reads the routed database, extracts it, repairs setup by Vt swaps
# alone and writes the swaps to SWAPS ("instance master" a line). Extraction
# drops the router's patch shapes from the session's copy, so this session
# writes no database.
# STEP=apply reads the routed database again, makes those swaps and writes it.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] extract.tcl]

set step $::env(STEP)
set swaps_file $::env(SWAPS)

if {$step eq "apply"} {
    read_views 0
    read_db $::env(INPUT_ODB)
    set db [ord::get_db]
    set block [ord::get_db_block]
    set count 0
    set stream [open $swaps_file r]
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq ""} continue
        # Split on the space, not as a Tcl list, which would drop the
        # backslashes of escaped names such as a flop's word\[3\].
        set fields [split [string trim $line] " "]
        if {[llength $fields] != 2} { error "eco_vt: unparsed line in $swaps_file: $line" }
        lassign $fields name master_name
        set inst [$block findInst $name]
        set master [$db findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} { error "eco_vt: no instance $name or master $master_name" }
        set old [$inst getMaster]
        regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
        if {$old_base ne $new_base} { error "eco_vt: $name: [$old getName] to $master_name is not a Vt swap" }
        if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
            error "eco_vt: $name: [$old getName] and $master_name differ in size"
        }
        $inst swapMaster $master
        incr count
    }
    close $stream
    puts "eco_vt: $count cells swapped"
    write_db $::env(OUTPUT_ODB)
    exit
}

if {$step ne "find"} { error "eco_vt: STEP is find or apply, not $step" }

set reports $::env(REPORTS)
if {[info exists ::env(ECO_VT_THREE_CORNERS)] && $::env(ECO_VT_THREE_CORNERS)} {
    # SS, TT and FF, and the SDC read after the parasitics, as sign-off
    # reads them, so that the input delays refer to a register chosen over
    # the same corners (three_corners.tcl). The choice can still differ:
    # sign-off took u_router.g_stage[5].g_half[0].word[81] where the session
    # of clock-vt-2 took u_router.g_stage[6].g_half[0].word[79].
    source [file join [file dirname [info script]] three_corners.tcl]
    read_three_corner_views
    read_db $::env(INPUT_ODB)
    set_parasitics
    set_flow_dont_use
    read_routed_parasitics $reports/eco_vt.spef
    read_spef -corner tt $reports/eco_vt.spef
    read_flow_sdc
} else {
    read_corner_views
    read_db $::env(INPUT_ODB)
    read_flow_sdc
    set_parasitics
    set_flow_dont_use
    read_routed_parasitics $reports/eco_vt.spef
}
report_corner_slack "eco_vt: routed"

# Setup is repaired to ECO_VT_SETUP_MARGIN ps (default 0). The final Vt
# stage met setup at +1.2 ps in its session, and sign-off read -0.76 ps on
# three corr_ready input paths (run signoff-16): its extraction and the
# input delays' reference register differ from the session's by about 2 ps.
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 0}]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# A swap marks its nets for the global router, which crashes in
# addDirtyNet unless an incremental global route is open.
global_route -start_incremental

# Vt swaps only: no buffer, no resize to another footprint, no pin swap and
# no clone, since each of those moves a pin or adds a cell.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

report_corner_slack "eco_vt: setup swapped"

# ------------------------------------------------------------------------------
# Hold by Vt swaps
# ------------------------------------------------------------------------------

# A cell on a path that misses hold, the launching flop included, goes to
# RVT, the kit's slowest Vt, where the setup slack through its output allows.
# A swap that leaves that slack under 5 ps, or gains no hold, is taken back.
# Cells are tried in order of their setup slack, most first, until the
# endpoint meets hold. Hold repair by delay cells needs new wires; this does
# not.
proc hold_swap_target {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} target]} { return "" }
    set master [[ord::get_db] findMaster $target]
    return [expr {$master eq "NULL" ? "" : $master}]
}

proc pin_setup_slack {pin} {
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1.0 : $slack}]
}

# Path objects go stale once a cell is swapped, so each round first takes
# the names of every missed endpoint and of the output pins on its path.
proc hold_by_vt_swaps {rounds} {
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set work {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
            set pins {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} { lappend pins [get_full_name $pin] }
            }
            lappend work [list [get_full_name [get_property $path endpoint]] $pins]
        }
        if {![llength $work]} break
        set mended 0
        foreach item $work {
            lassign $item endpoint_name pin_names
            set endpoint [get_pins $endpoint_name]
            if {[get_property $endpoint slack_min] >= 0} { incr mended; continue }
            set candidates {}
            foreach name $pin_names {
                set pin [get_pins $name]
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {[hold_swap_target $inst] eq ""} continue
                lappend candidates [list [pin_setup_slack $pin] $inst $name]
            }
            foreach candidate [lsort -real -decreasing -index 0 $candidates] {
                lassign $candidate setup inst name
                if {$setup < 20e-12} break
                set hold [get_property $endpoint slack_min]
                set old [$inst getMaster]
                $inst swapMaster [hold_swap_target $inst]
                if {[pin_setup_slack [get_pins $name]] < 5e-12 || [get_property $endpoint slack_min] <= $hold} {
                    $inst swapMaster $old
                    continue
                }
                incr swapped
                if {[get_property $endpoint slack_min] >= 0} { incr mended; break }
            }
        }
        puts "eco_vt: hold round $round, [llength $work] endpoints, $mended met, $swapped swaps in all"
        if {!$mended} break
    }
    return $swapped
}

set hold_swaps [hold_by_vt_swaps 3]
puts "eco_vt: $hold_swaps swaps to RVT for hold"

# A hold swap changes its cell's input capacitance too, which cost up to
# 5.8 ps of setup elsewhere in a trial on route-5's layout, so setup is
# repaired by Vt swaps once more.
report_corner_slack "eco_vt: hold swapped"
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The Vt move also takes a cell of another function family with the same
# size (HB4xp67_R to BUFx4_SL in a trial on run eco-fix-1). Its pins lie
# elsewhere, so such a swap is taken back, and the cell is kept out of the
# next round. In eco-vt-3's first attempt two such swaps were taken back
# after the last round, and setup went from -29.6 ps to -91.6 ps, so setup
# is repaired again until no swap crosses families.
set db [ord::get_db]
proc take_back_other_families {} {
    global before db block
    set reverted 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} { error "eco_vt: repair added $name" }
        set old_master [dict get $before $name]
        regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_base
        if {$old_base eq $new_base} continue
        # With ECO_VT_SAME_FAMILY = 1 such a cell takes its own family's
        # master at the new Vt, where the kit has one (same footprint): in
        # eco-vt-5 three hold cells went from HB4xp67_R to BUFx4_SL, and
        # taking them back to HB4xp67_R cost 16.8 ps of setup.
        if {[info exists ::env(ECO_VT_SAME_FAMILY)] && $::env(ECO_VT_SAME_FAMILY)} {
            regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> new_vt
            set same [$db findMaster ${old_base}_ASAP7_75t_$new_vt]
            if {$same ne "NULL"} {
                puts "eco_vt: $name went from $old_master to [[$inst getMaster] getName], now [$same getName]"
                $inst swapMaster $same
                set cell [get_cells -quiet $name]
                if {$cell eq ""} { error "eco_vt: no timing cell for $name" }
                set_dont_touch $cell
                incr reverted
                continue
            }
        }
        puts "eco_vt: $name went from $old_master to [[$inst getMaster] getName], taken back"
        $inst swapMaster [$db findMaster $old_master]
        set cell [get_cells -quiet $name]
        if {$cell eq ""} { error "eco_vt: no timing cell for $name" }
        set_dont_touch $cell
        incr reverted
    }
    return $reverted
}
set reverted [take_back_other_families]
for {set round 1} {$reverted > 0 && $round <= 3} {incr round} {
    puts "eco_vt: $reverted swaps to another cell family taken back"
    report_corner_slack "eco_vt: taken back, round $round"
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    set reverted [take_back_other_families]
}
if {$reverted > 0} { error "eco_vt: swaps to another cell family remain after three rounds" }


set stream [open $swaps_file w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] eq $master} continue
    puts $stream "$name $master"
    incr count
}
close $stream
if {[llength [$block getInsts]] != [dict size $before]} { error "eco_vt: repair removed cells" }
puts "eco_vt: $count Vt swaps written to $swaps_file"
report_corner_slack "eco_vt: swapped"
