# hold_down.tcl: slack histogram, then the endpoints under 250 ps, of the paths that start at state banks 0 and 1's read-data registers
# Analysis of run hold-1 (runs/hold-1.rst); it writes no database. From the project's root:
#   INPUT_ODB=build/gldpc_decoder/5_1_grt.odb openroad -no_init -no_splash -threads 4 -exit runs/scripts/hold_down.tcl
# with the flow's environment (PLATFORM_DIR, ASAP7_USE_VT, DONT_USE_CELLS, routing layers, REPORTS, DESIGN) set as the Makefile exports it.
source [file join [file dirname [info script]] hold_session.tcl]
estimate_parasitics -global_routing
foreach b {0 1} {
  set cks [get_pins "u_state_bank_$b.rdata*/CLK"]
  puts "bank $b: [llength $cks] rdata clock pins"
  foreach corner {ss ff} {
    foreach side {min max} {
      set hist {}
      foreach p [find_timing_paths -path_delay $side -scenes $corner -from $cks -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set s [expr {[$p slack]*1e12}]
        set bin [expr {int(floor($s/50.0))*50}]
        if {$bin > 400} { set bin 400 }
        dict incr hist $bin
      }
      puts "  $corner $side from rdata: [lsort -stride 2 -integer -index 0 $hist]"
    }
  }
  report_checks -path_delay min -scenes ff -from $cks -digits 1 -format full_clock_expanded
}
set cks [get_pins "u_state_bank_0.rdata*/CLK u_state_bank_1.rdata*/CLK"]
foreach corner {ss ff} {
  set kinds {}
  foreach p [find_timing_paths -path_delay min -scenes $corner -from $cks -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 250] {
    set pin [get_full_name [$p pin]]
    regsub -all {\[[0-9]+\]} $pin {[*]} key
    regsub {\$_[A-Z_]+_} $key {} key
    set s [expr {[$p slack]*1e12}]
    if {![dict exists $kinds $key]} { dict set kinds $key [list 0 1e9] }
    lassign [dict get $kinds $key] n w
    dict set kinds $key [list [incr n] [expr {min($w,$s)}]]
  }
  puts "$corner: endpoints under 250 ps from the rdata registers"
  dict for {k v} $kinds { puts [format "  %5d worst %7.1f  %s" {*}$v $k] }
}
