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
        if {[llength $line] != 2} { error "eco_vt: unparsed line in $swaps_file: $line" }
        lassign $line name master_name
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

read_corner_views
read_db $::env(INPUT_ODB)
read_flow_sdc
set_parasitics
set_flow_dont_use
set reports $::env(REPORTS)
read_routed_parasitics $reports/eco_vt.spef
report_corner_slack "eco_vt: routed"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# A swap marks its nets for the global router, which crashes in
# addDirtyNet unless an incremental global route is open.
global_route -start_incremental

# Vt swaps only: no buffer, no resize to another footprint, no pin swap and
# no clone, since each of those moves a pin or adds a cell.
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# The Vt move also takes a cell of another function family with the same
# size (HB4xp67_R to BUFx4_SL in a trial on run eco-fix-1). Its pins lie
# elsewhere, so such a swap is taken back.
set db [ord::get_db]
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco_vt: repair added $name" }
    set old_master [dict get $before $name]
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} new_base
    if {$old_base eq $new_base} continue
    $inst swapMaster [$db findMaster $old_master]
    incr reverted
}
puts "eco_vt: $reverted swaps to another cell family taken back"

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
