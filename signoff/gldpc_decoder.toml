# gldpc_decoder: sign-off configuration that follows the implementation

include = "signoff/gldpc_decoder.limits.toml"
design  = "design.json"

[files]
synth = "build/gldpc_decoder/1_synth.v"
odb   = "build/gldpc_decoder/6_final.odb"
gds   = "build/gldpc_decoder/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# SRAM macros of the kit, simulated by the project's models (a write replaces
# the word; read data is undefined after a cycle without an access)
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# Port drivers and loads of the constraints (the neighbouring blocks' drive-4
# flop buffers, the controller's drive-8 clock leaves, the wire to each
# receiver), and the scan-shift mode's port budgets, which keep the
# functional figures
[[timing.port]]
name    = "core_clk"
driver  = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name    = "cfg_clk"
driver  = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name      = "soft_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "corr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name    = "soft_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name    = "corr_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name    = "reg_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4
