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

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["emu_req_last", "host_rsp_last"]
reason = "the link counts the four beats of a write and the response assembly the two beats of a response, so the last flags carry nothing new"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain enters a later-clocked group"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_emu_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each domain's reset passes its own two-flop reset synchronizer"
