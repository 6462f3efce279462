# hold_macro.tcl: worst setup and hold slack into and out of each SRAM macro
# Analysis of run hold-1 (runs/hold-1.rst); it writes no database. From the project's root:
#   INPUT_ODB=build/gldpc_decoder/5_1_grt.odb openroad -no_init -no_splash -threads 4 -exit runs/scripts/hold_macro.tcl
# with the flow's environment (PLATFORM_DIR, ASAP7_USE_VT, DONT_USE_CELLS, routing layers, REPORTS, DESIGN) set as the Makefile exports it.
source [file join [file dirname [info script]] hold_session.tcl]
estimate_parasitics -global_routing
proc worst {args} {
  set w 1e30; set n 0
  foreach p [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] { set w [expr {min($w,[$p slack])}]; incr n }
  if {$n == 0} { return "none" }
  return [format %.1f [expr {$w*1e12}]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set ck [get_pins $name/clk]
  foreach corner {ss ff} {

    set ins [get_pins $name/* -filter "direction == input"]
    set outs [get_pins $name/* -filter "direction == output"]
    set ins [lsearch -all -inline -not $ins $ck]
    puts [format "%-28s %s in-setup %8s in-hold %8s out-setup %8s out-hold %8s" $name $corner \
      [worst -path_delay max -scenes $corner -to $ins] [worst -path_delay min -scenes $corner -to $ins] \
      [worst -path_delay max -scenes $corner -from $ck] [worst -path_delay min -scenes $corner -from $ck]]
  }
}
