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
