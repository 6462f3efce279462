# ------------------------------------------------------------------------------
# check_sdc.tcl: constraint checks on the placed database, one mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)
set mode $::env(MODE)
set failures 0

# Names that match nothing
set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
tee -variable sdc_log "read_sdc $sdc"
foreach line [split $sdc_log \n] {
    if {[regexp {STA-[0-9]+\].*not found} $line]} { puts "FAIL $mode sdc: $line"; incr failures }
}
release_held_clock_gates

# Unconstrained endpoints, unclocked registers, loops
set_parasitics
estimate_parasitics -placement
tee -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split $setup_log \n] {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line -> verb count what]} {
        puts "FAIL $mode check_setup: $count $what"
        incr failures
    }
}
tee -variable unconstrained_log { report_checks -unconstrained -path_delay max -format end -group_path_count 20 }
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained$} $unconstrained_log]
if {$unconstrained} { puts "FAIL $mode report_checks: $unconstrained unconstrained paths"; incr failures }

if {$failures} { error "check_sdc: $failures failures in mode $mode" }
puts "check_sdc: mode $mode clean"
