# ------------------------------------------------------------------------------
# check_placed_timing.tcl: placed setup slack against the period
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_placed_timing.tcl, with INPUT_ODB and
# SDC (the func constraints) in the environment, besides the flow's variables.

source [file join [file dirname [info script]] .. flow load.tcl]
read_views 0

foreach name {INPUT_ODB SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "check_placed_timing: $name not given or missing" }
}
read_db $::env(INPUT_ODB)
read_sdc $::env(SDC)
release_held_clock_gates
set_parasitics
estimate_parasitics -placement

# Placed slack may fall short of the period by 5% at most
set share 0.05
set failures 0
set clocks [all_clocks]
if {![llength $clocks]} { error "check_placed_timing: the constraints define no clock" }

# Worst endpoint by capture clock, set_max_delay paths apart
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path is_path_delay] || [$path target_clk] eq "NULL"} continue
    set name [get_name [$path target_clk]]
    set slack [$path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
}

foreach clock $clocks {
    set name [get_name $clock]
    set period [get_property $clock period]
    if {![dict exists $worst $name]} {
        puts "FAIL $name: no timed endpoint"
        incr failures
        continue
    }
    set slack [expr {[dict get $worst $name] * 1e12}]
    set bar [expr {-$share * $period}]
    set verdict [expr {$slack >= $bar ? "PASS" : "FAIL"}]
    puts [format "%s %s setup WNS %.1f ps, bar %.1f ps (period %.1f ps)" $verdict $name $slack $bar $period]
    if {$verdict eq "FAIL"} { incr failures }
}

if {$failures} {
    puts "check_placed_timing: $failures clock(s) failed"
    exit 1
}
puts "check_placed_timing: every clock within [expr {round($share * 100)}]% of its period"
