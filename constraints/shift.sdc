# ------------------------------------------------------------------------------
# shift.sdc: gldpc_decoder scan shift at 100 MHz
# ------------------------------------------------------------------------------

# Clocks (ps)
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

# Mode
# The chains shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_enable]
# Clock gates open and the reset synchronizers are bypassed while shifting.
set_case_analysis 1 [get_ports test_mode]

# Tester ports
set scan_budget 3000

source [file join [file dirname [info script]] common.sdc]
