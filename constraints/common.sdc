# ------------------------------------------------------------------------------
# common.sdc: gldpc_decoder constraints shared by both modes
# ------------------------------------------------------------------------------

# Clock margins (ps)
set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
# The SRAM views exist at the typical corner only, so their delays carry 10 %
# either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# Drivers and loads (fF)
# Data and resets come from drive-4 flop buffers of the neighbouring blocks,
# the clocks from drive-8 leaves of the controller's tree.
set data_inputs [get_ports -filter "direction == input" {soft_* corr_* reg_* scan_* test_mode *_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
# soft_ready goes to the abutting channel sequencer (one pin, short wire).
set_load 2  [get_ports soft_ready]
# The corrected-data buffer lies across the controller (about 50 um of wire).
set_load 10 [get_ports {corr_valid corr_first corr_last corr_data[*]}]
set_load 4  [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------

# Soft-read stream (west)
set soft_inputs [get_ports {soft_valid soft_first soft_data[*]}]
set_input_delay  {*}$core_outside -max 330 $soft_inputs
set_input_delay  {*}$core_outside -min 0   $soft_inputs
set_output_delay {*}$core_outside -max 330 [get_ports soft_ready]
set_output_delay {*}$core_outside -min 0   [get_ports soft_ready]

# Corrected-data stream (east)
set corr_outputs [get_ports {corr_valid corr_first corr_last corr_data[*]}]
set_input_delay  {*}$core_outside -max 420 [get_ports corr_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports corr_ready]
set_output_delay {*}$core_outside -max 420 $corr_outputs
set_output_delay {*}$core_outside -min 0   $corr_outputs

# ------------------------------------------------------------------------------
# cfg_clk interfaces
# ------------------------------------------------------------------------------

# Register port (north)
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 1800 $reg_inputs
set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
set_output_delay {*}$cfg_outside -max 1800 $reg_outputs
set_output_delay {*}$cfg_outside -min 0    $reg_outputs

# ------------------------------------------------------------------------------
# Both clocks
# ------------------------------------------------------------------------------

# Scan ports
# Chains 0 to 7 shift on core_clk and chain 8 on cfg_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$cfg_outside  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0            [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0            [get_ports {scan_out[8]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside  0 [get_ports cfg_rst_n]
set core_period [get_property [get_clocks core_clk] period]

# Both resets are asynchronous and enter two-flop synchronizers: the wire to the
# first stage (and through the test bypass) is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# An asynchronous reset edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# Request and acknowledge cross through two-flop synchronizers while the request
# and response words are held. Each path from cfg_clk to core_clk is bounded to
# one core period, less than the synchronizer latency, so a word settles before
# its strobe is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The same bound back from core_clk to cfg_clk (acknowledge, response word and
# the synchronized core reset).
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Held words and synchronized strobes do not change near the capture edge, so
# the crossing has no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# As above, from core_clk to cfg_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
