# ============================================================================
# tpe.toml : sign-off configuration of the tpe block
# ============================================================================

include = ["signoff/tpe.limits.toml"]
design  = "design.json"

[files]
synth = "build/tpe/results/asap7/tpe/base/1_2_yosys.v"
odb   = "build/tpe/results/asap7/tpe/base/6_final.odb"
gds   = "build/tpe/results/asap7/tpe/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/tpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tpe_shift.sdc"]

# SRAM models with replacing writes
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
