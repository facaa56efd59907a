# ------------------------------------------------------------------
# guanaco_sb.toml  -  sign-off configuration of the Guanaco-SB block
# ------------------------------------------------------------------

include = "signoff/guanaco_sb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/guanaco_sb.v"
def   = "build/flow/results/asap7/guanaco_sb/base/6_final.def"
gds   = "build/flow/results/asap7/guanaco_sb/base/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["model/sram/fakeram_32x46.sv"]
