# hold_trial.tcl: hold repair on global-route parasitics, with or without the delay cells (HB=1 or 0); counts the cells
# Analysis of run hold-1 (runs/hold-1.rst); it writes no database. From the project's root:
#   INPUT_ODB=build/gldpc_decoder/5_1_grt.odb openroad -no_init -no_splash -threads 4 -exit runs/scripts/hold_trial.tcl
# with the flow's environment (PLATFORM_DIR, ASAP7_USE_VT, DONT_USE_CELLS, routing layers, REPORTS, DESIGN) set as the Makefile exports it.
source [file join [file dirname [info script]] hold_session.tcl]
set_flow_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
if {$::env(HB) eq "1"} { unset_dont_use [get_lib_cells {HB*}] }
estimate_parasitics -global_routing
set block [ord::get_db_block]
# endpoints failing hold, by corner and by name pattern
foreach corner {ss ff} {
  set kinds {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set pin [get_full_name [$path pin]]
    regsub -all {\[[0-9]+\]} $pin {[*]} key
    regsub {\$_[A-Z_]+_} $key {} key
    dict incr kinds $key
  }
  puts "hold failing at $corner by endpoint pattern:"
  foreach {k v} [lsort -stride 2 -index 1 -integer -decreasing $kinds] { puts [format "  %5d %s" $v $k] }
}
set n0 [llength [$block getInsts]]
repair_timing -hold -hold_margin 3 -setup_margin 0
set new {}
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} { lappend new $inst } }
set masters {}; set groups {}
foreach inst $new {
  dict incr masters [[$inst getMaster] getName]
}
puts "added [expr {[llength [$block getInsts]] - $n0}] cells, [llength $new] named hold*"
foreach {k v} $masters { puts "  $v $k" }
puts "joined: [join_channel_fences]"
foreach inst $new { set g [$inst getGroup]; dict incr groups [expr {$g eq "NULL" ? "none" : [$g getName]}] }
foreach {k v} $groups { puts "  group $k: $v" }
report_corner_slack "trial"
report_design_area
