# ------------------------------------------------------------------------------
# check_power.tcl: standard-cell power of the load and idle windows
# ------------------------------------------------------------------------------
#
# Run by scripts/check_power.py, with INPUT_ODB, LOAD_VCD, IDLE_VCD, VCD_SCOPE,
# CORNER, PLATFORM_DIR, ASAP7_USE_VT, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER
# in the environment. The limit is in the Design Specification, section 9
# (Budgets).

set limit_pct 15.0
# Pins left without a dump value take activity propagated through their
# cells. Pins held constant (scan enables and tied scan inputs in mission
# mode) are not counted, nor are pins that the simulated netlist lacks: the
# cells that the flow added (tree, repair and hold buffers) and the scan pins
# of the swapped flops. Below this share of the rest, the dump's names did
# not match the database.
set least_annotated_pct 90.0

source [file join [file dirname [info script]] .. flow load.tcl]
set corner $::env(CORNER)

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
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_parasitics

# ------------------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------------------

# Routed wires are extracted; a database without them gets placement estimates.
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    set spef [file join [file dirname $::env(LOAD_VCD)] power_[file rootname [file tail $::env(INPUT_ODB)]].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
# Before the clock tree the port drives every root gate and flop of its
# domain itself, and the clocks stay ideal.
set root_loads [llength [$clock_net getITerms]]
if {$root_loads <= 32} {
    set_propagated_clock [all_clocks]
    set tree "clock tree built, propagated clocks"
} else {
    set tree "no clock tree ($root_loads loads on the core_clk port), ideal clocks"
}
puts "power: $::env(INPUT_ODB), written [clock format [file mtime $::env(INPUT_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts "power: corner $corner, mode func, $parasitics, $tree"

# ------------------------------------------------------------------------------
# Power per window
# ------------------------------------------------------------------------------

set simulated [dict create]
set listing [open $::env(SIMULATED_PINS)]
while {[gets $listing line] >= 0} { dict set simulated $line 1 }
close $listing
if {![dict size $simulated]} { error "check_power: no pin in $::env(SIMULATED_PINS)" }

set failures {}
set groups {total sequential combinational clock macro pad}
foreach window {load idle} {
    set vcd $::env([string toupper $window]_VCD)
    read_vcd -scope $::env(VCD_SCOPE) $vcd
    with_output_to_variable annotation { report_activity_annotation -report_unannotated }
    set annotated 0
    set unannotated 0
    regexp -line {^vcd\s+(\d+)} $annotation -> annotated
    regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
    set constant 0
    set added 0
    set listed 0
    set propagated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[string match */* $name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "check_power: unannotated pin $name not found" }
        } elseif {$name ne "" && [set pin [get_ports -quiet $name]] ne ""} {
            incr listed
            dict incr propagated port
            continue
        } else {
            continue
        }
        incr listed
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr constant
        } elseif {![dict exists $simulated [string map {\\ {}} $name]]} {
            incr added
        } else {
            dict incr propagated [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {$listed != $unannotated} { error "check_power: $unannotated unannotated pins counted, $listed listed" }
    set pins [expr {$annotated + $unannotated - $constant - $added}]
    set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    puts [format "power: %-4s %s, %d of %d switching pins of simulated cells annotated (%.1f%%), %d constant pins and %d pins that the simulated netlist lacks apart" \
        $window [file tail $vcd] $annotated $pins $share $constant $added]
    if {$window eq "load" && [dict size $propagated]} {
        set cells [lsort -stride 2 -index 1 -integer -decreasing $propagated]
        puts "power: pins of simulated cells left to propagated activity, by cell: [lrange $cells 0 9]"
    }
    if {$share < $least_annotated_pct} {
        lappend failures [format "%s dump annotates %.1f%% of the switching pins, at least %.0f%% expected" $window $share $least_annotated_pct]
    }

    set figures [sta::design_power [sta::cmd_scene]]
    if {[llength $figures] != 24} { error "check_power: design_power gave [llength $figures] figures, not 24" }
    foreach group $groups {
        set base [expr {4 * [lsearch $groups $group]}]
        dict set power $window $group [lrange $figures $base [expr {$base + 3}]]
    }
    set standard 0.0
    foreach group {sequential combinational clock} {
        set standard [expr {$standard + [lindex [dict get $power $window $group] 3]}]
    }
    dict set power $window standard $standard
    foreach group {sequential combinational clock macro} {
        lassign [dict get $power $window $group] internal switching leakage total
        puts [format "power: %-4s %-13s internal %8.3f  switching %8.3f  leakage %7.3f  total %8.3f mW" \
            $window $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
    puts [format "power: %-4s standard cells %.3f mW (macros apart)" $window [expr {$standard * 1e3}]]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set load [dict get $power load standard]
set idle [dict get $power idle standard]
if {$load <= 0.0} { lappend failures "load power is $load W" }
if {[llength $failures]} {
    puts "FAIL power: [join $failures {; }]"
    exit 1
}
set ratio [expr {100.0 * $idle / $load}]
if {$ratio > $limit_pct} {
    puts [format "FAIL power: idle standard-cell power %.3f mW is %.1f%% of load %.3f mW, limit %.0f%%" \
        [expr {$idle * 1e3}] $ratio [expr {$load * 1e3}] $limit_pct]
    exit 1
}
puts [format "PASS power: idle standard-cell power %.3f mW is %.1f%% of load %.3f mW, limit %.0f%%" \
    [expr {$idle * 1e3}] $ratio [expr {$load * 1e3}] $limit_pct]
