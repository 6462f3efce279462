// ============================================================================
// waivers.vlt
// Lint waivers for the kit cell models
// ============================================================================

`verilator_config

lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN
lint_off -rule UNUSEDPARAM -file "*/gldpc_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/reg_block.sv" -match "*reg_wdata*"
