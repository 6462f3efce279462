# gldpc_decoder: the specification's limits for sign-off

kind = "block"
kit  = "asap7"

# Planned size, as a ceiling: twice the specification's 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3

# Functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift mode at 100 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# Soft-read stream: the channel sequencer abuts
[[timing.port]]
name      = "soft_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Corrected-data stream: its buffer is across the controller
[[timing.port]]
name      = "corr_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

# Register port on cfg_clk
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power counted in the static IR drop
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_32x46   = 0.3

# Iteration time: one edge per lane per slot, 36,864 edges, at most 6% in stalls
[[goal]]
figure = "iteration_time_ratio"
value  = "bench_iteration_cycles * bench_lanes / 36864"
max    = 1.06

# Seven 256x128 banks and one 32x46 table
[[goal]]
figure = "macro_area_um2"
min    = 9899.0
