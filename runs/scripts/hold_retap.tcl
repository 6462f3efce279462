# hold_retap.tcl: moves the read-capture gates of state banks 0 and 1 onto their macro gate's clock net and reports the slack
# Analysis of run hold-1 (runs/hold-1.rst); it writes no database. From the project's root:
#   INPUT_ODB=build/gldpc_decoder/5_1_grt.odb openroad -no_init -no_splash -threads 4 -exit runs/scripts/hold_retap.tcl
# with the flow's environment (PLATFORM_DIR, ASAP7_USE_VT, DONT_USE_CELLS, routing layers, REPORTS, DESIGN) set as the Makefile exports it.
source [file join [file dirname [info script]] hold_session.tcl]
set block [ord::get_db_block]
foreach b {0 1} {
  set cap [$block findInst u_state_bank_$b.u_capture_gate.u_icg]
  set mac [$block findInst u_state_bank_$b.u_macro_gate.u_icg]
  set cnet [[$cap findITerm CLK] getNet]
  set mnet [[$mac findITerm CLK] getNet]
  puts "bank $b: capture gate on [$cnet getName] ([llength [$cnet getITerms]] pins), macro gate on [$mnet getName] ([llength [$mnet getITerms]] pins); capture at [$cap getLocation], macro gate at [$mac getLocation]"
}
estimate_parasitics -global_routing
report_corner_slack "before"
foreach b {0 1} {
  set cap [$block findInst u_state_bank_$b.u_capture_gate.u_icg]
  set mac [$block findInst u_state_bank_$b.u_macro_gate.u_icg]
  set mnet [[$mac findITerm CLK] getNet]
  [$cap findITerm CLK] disconnect
  [$cap findITerm CLK] connect $mnet
}
estimate_parasitics -global_routing
report_corner_slack "retapped"
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -digits 1 -group_path_count 5 -endpoint_path_count 1 -format end
}
