# ------------------------------------------------------------------
# guanaco_sb_1100.limits.toml  -  sign-off limits of the Guanaco-SB
# block at its 1.1 GHz speed grade
# ------------------------------------------------------------------
#
# The grade serves a DDR5-8800 host controller at 1:4, so core_clk runs
# at 1.1 GHz (0.909 ns). Everything else is the 1.0 GHz grade's: the host
# controller's ECC check, retiming and the wire across the die take the
# same 650 ps at either grade, and the grade fits the same channel slot
# of the chip, so the die outline is the same.

kind  = "block"
kit   = "asap7"
cells = 80000           # ceiling: twice the measured size of about 40,000 cells

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_64x256 = 1.5, fakeram7_64x28 = 0.4, fakeram_32x46 = 0.4 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "emu_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name       = ["emu_req_*", "emu_rsp_*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "reg_*"
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_host_cycles_per_line"
max    = 2.0

[[goal]]
figure = "bench_emu_cycles_per_line"
max    = 4.0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 52% starting utilization at RTL freeze: 143.424 x 226.800 um die
[[goal]]
figure = "die_area_um2"
max    = 32528.6
