# ------------------------------------------------------------------------------
# late_clock.sdc: func constraints with 160 ps of core_clk setup uncertainty
# ------------------------------------------------------------------------------
#
# Bad input for check_placed_timing.tcl: 135 ps more uncertainty than the
# specification's leaves no placed design within 5% of the period, so the
# check must fail on core_clk.
# expect: FAIL core_clk

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]
set_clock_uncertainty -setup 160 [get_clocks core_clk]
