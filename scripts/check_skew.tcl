# ------------------------------------------------------------------------------
# check_skew.tcl: core_clk skew over every sink at one corner
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_skew.tcl, with INPUT_ODB, CORNER (SS or
# FF), PLATFORM_DIR, ASAP7_USE_VT, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in
# the environment, and MODE (default func). The limit is in the Design
# Specification, section 9 (Budgets).

set limit_ps 80.0
set clock_name core_clk

source [file join [file dirname [info script]] .. flow load.tcl]
foreach variable {INPUT_ODB CORNER} {
    if {![info exists ::env($variable)]} {
        puts "FAIL skew: $variable is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$corner ni {SS FF}} {
    puts "FAIL skew: CORNER is $corner, not SS or FF"
    exit 1
}
if {![file exists $::env(INPUT_ODB)]} {
    puts "FAIL skew: no database $::env(INPUT_ODB)"
    exit 1
}

# ------------------------------------------------------------------------------
# Views at the corner
# ------------------------------------------------------------------------------

# The SRAM views exist at the typical corner only, and serve every corner.
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_db $::env(INPUT_ODB)
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
release_held_clock_gates
set_parasitics

# Routed wires are extracted; a database without them gets placement estimates.
set clock_net [[[ord::get_db_block] findBTerm $clock_name] getNet]
if {[$clock_net getWire] ne "NULL"} {
    set spef [file join [file dirname [info script]] .. build checks skew_[file rootname [file tail $::env(INPUT_ODB)]]_$corner.spef]
    file mkdir [file dirname $spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins cover the flops and the SRAM macros. Clock-gate CLK
# pins are no register pins, so they are added by their cells.
set sinks [dict create]
set problems {}
set falling [llength [all_registers -fall_clock $clock_name -clock_pins]]
if {$falling} { lappend problems "$falling sinks take the falling edge, which this check does not measure" }
foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "macro" : "flop"}]
    dict set sinks [get_full_name $pin] [list $pin $kind]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
    if {$clock_name in [get_name [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] [list $pin "clock gate"]
    }
}
dict for {name entry} $sinks {
    set clocks [get_name [get_property [lindex $entry 0] clocks]]
    if {$clocks ne $clock_name} { lappend problems "$name sees clocks {$clocks}" }
}

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
set counts [dict create flop 0 "clock gate" 0 macro 0]
dict for {name entry} $sinks { dict incr counts [lindex $entry 1] }
if {[dict get $counts macro] != $macros} {
    lappend problems "[dict get $counts macro] of the $macros SRAM macros are $clock_name sinks"
}
if {![dict get $counts flop] || ![dict get $counts "clock gate"]} {
    lappend problems "sinks found: $counts"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising clock arrivals, late and early, with the SDC's derates. The late
# figure is judged. Pin properties come in the Liberty time unit.
if {abs([sta::unit_scale time] - 1e-12) > 1e-16} { error "check_skew: time unit [sta::unit_scale time] s, not 1 ps" }
set earliest [dict create late {1e30 ""} early {1e30 ""}]
set latest [dict create late {-1e30 ""} early {-1e30 ""}]
set ranges [dict create]
foreach side {late early} property {arrival_max_rise arrival_min_rise} {
    dict for {name entry} $sinks {
        lassign $entry pin kind
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
            lappend problems "$name has no $side arrival ($arrival)"
            continue
        }
        if {$arrival < [lindex [dict get $earliest $side] 0]} { dict set earliest $side [list $arrival $name] }
        if {$arrival > [lindex [dict get $latest $side] 0]} { dict set latest $side [list $arrival $name] }
        if {$side eq "late"} {
            if {![dict exists $ranges $kind]} { dict set ranges $kind [list $arrival $arrival] }
            lassign [dict get $ranges $kind] low high
            dict set ranges $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "skew: $::env(INPUT_ODB), written [clock format [file mtime $::env(INPUT_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts "skew: corner $corner, mode $mode, propagated clocks, $parasitics"
puts [format "skew: %d sinks (%d flops, %d clock gates, %d macros)" [dict size $sinks] \
    [dict get $counts flop] [dict get $counts "clock gate"] [dict get $counts macro]]
foreach side {late early} {
    lassign [dict get $earliest $side] first first_name
    lassign [dict get $latest $side] last last_name
    if {$first_name eq "" || $last_name eq ""} continue
    dict set skew $side [expr {$last - $first}]
    puts [format "skew: %-5s arrivals  earliest %7.1f ps  %s" $side $first $first_name]
    puts [format "skew: %-5s arrivals  latest   %7.1f ps  %s" $side $last $last_name]
    puts [format "skew: %-5s skew %.1f ps" $side [dict get $skew $side]]
}
dict for {kind range} $ranges {
    lassign $range low high
    puts [format "skew: late arrivals at %-11s %7.1f to %7.1f ps" "${kind}s" $low $high]
}

if {[llength $problems]} {
    puts "FAIL skew $corner: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    exit 1
}
set figure [dict get $skew late]
if {$figure > $limit_ps} {
    puts [format "FAIL skew %s: %s skew %.1f ps, limit %.0f ps" $corner $clock_name $figure $limit_ps]
    exit 1
}
puts [format "PASS skew %s: %s skew %.1f ps, limit %.0f ps" $corner $clock_name $figure $limit_ps]
