# ------------------------------------------------------------------
# guanaco_sb_wide.limits.toml  -  sign-off limits of the Guanaco-SB
# block with wide line cache data macros
# ------------------------------------------------------------------
#
# The derivative holds the line cache data in two 256x256 macros
# instead of four 256x128 macros and replaces the 1.0 GHz grade in the
# same channel slot: the same function, clocks, port budgets and die.

kind  = "block"
kit   = "asap7"
cells = 80000           # ceiling: twice the measured size of about 40,000 cells

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# A 256x256 stores and moves in each access what two 256x128 macros do,
# so it takes the sum of their 1.5 mW.
macro_mw = { fakeram7_256x256 = 3.0, fakeram7_64x256 = 1.5, fakeram7_64x28 = 0.4, fakeram_32x46 = 0.4 }

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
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

# The 1.0 GHz grade's channel slot, which its 52% starting utilization
# fixed at RTL freeze: 143.424 x 226.800 um die
[[goal]]
figure = "die_area_um2"
max    = 32528.6

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# At SS on the workload run. The 1.0 GHz grade of release 1.5 took
# 48.46 mW (run r21); the typical macro views charge each instance about
# 2.8 mW at 1 GHz whatever its size, and the derivative has two fewer.
[[goal]]
figure = "power_mw"
max    = 44.0

# Standard cells, clock tree included: total less macro power, at most
# the release 1.5 target of the 1.0 GHz grade.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 7.50
