# ------------------------------------------------------------------------------
# func.sdc: gldpc_decoder mission mode
# ------------------------------------------------------------------------------

# Clocks (ps)
create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]

# Mode
# No scan shifting in mission mode.
set_case_analysis 0 [get_ports scan_enable]
# Clock-gate overrides and reset bypasses are off in mission mode.
set_case_analysis 0 [get_ports test_mode]

# Tester ports
set scan_budget 330

source [file join [file dirname [info script]] common.sdc]
