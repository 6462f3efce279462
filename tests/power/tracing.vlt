// ===========================================================================
// tracing.vlt
// Dump limited to the netlist and its cells
// ===========================================================================

`verilator_config

tracing_off -scope "replay_harness" -levels 1
