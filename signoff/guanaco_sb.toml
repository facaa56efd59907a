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

# Both speed grades read the same constraints; CORE_PERIOD_PS, in ps, is
# the grade's core period, and the Makefile takes it from here.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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
# Power
# ------------------------------------------------------------------

# The drop target holds at the slow corner, as every target without a
# corner of its own.
[power]
corner = "SS"

# Standard-cell power at SS on the workload run, clock tree included, is
# the total less the macros' power, both from the power check, so that a
# change in the macros' pin activity moves neither side. It is at most 85%
# of release 1.4's 8.82 mW (run r15).
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 7.50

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

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_emu_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset input reaches only two-flop synchronizers: its own domain's reset synchronizer, and for rst_emu_n also a plain synchronizer that tells the request queue reader in core_clk whether the writer is still in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_emu_link.emu_count_gray", "u_emu_link.link_ready", "u_lookup.core_ready",
          "u_regs.xfer_ack", "u_regs.xfer_req", "u_replay.core_ack", "u_replay.u_link_sync.sync_q",
          "u_req_fifo.rd_gray", "u_req_fifo.rd_open", "u_req_fifo.wr_gray", "u_req_fifo.wr_open"]
reason = "Gray queue pointers, the Gray emulation count, ready flags and handshake toggles each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lookup.tag_parity_seen"]
reason = "the tag parity flag of STATUS bit 2 is set in core_clk and only ever rises until reset; it passes bit 2 of the status synchronizer, two flops in cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_req_fifo.g_word[*].word"]
reason = "queue words are written before the Gray write pointer moves and read only behind its synchronized copy"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held"]
to     = ["u_regs.active"]
reason = "configuration is held while the toggle handshake moves it and loaded on the synchronized toggle; in a core reset the core acknowledges each toggle without taking it, so that its first take after the reset is also a toggle (assertion take_on_toggle)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snapshot"]
to     = ["u_regs.shadow"]
reason = "counter copies are held while the toggle handshake moves them and loaded on the synchronized toggle; in a core reset the core acknowledges each toggle with a cleared copy loaded at the edge of the acknowledgement, so the loop keeps running"

[[crossing]]
scheme = "other"
from   = ["u_replay.g_slot[*].data"]
to     = ["u_emu_link.beat_data"]
reason = "answer slots are written only inside the replay window, which closes at least 10 ns before the load edge, and the link asserts that a slot holding its read stays stable through the answer; a core reset leaves the data as they are; set_max_delay bounds the paths at one core period"

[[crossing]]
scheme = "other"
from   = ["u_replay.stamp_error", "u_replay.stamp_seq", "u_replay.stamp_valid"]
to     = ["u_emu_link.emu_rsp_error"]
reason = "a slot's stamp reaches only emu_rsp_error, which zeros the first beat's data at the port, so that flag and data follow one sample; stamps are written inside the replay window like the data, and a core reset clears only the valid bit, at any time against emu_clk, so the answer is then either an error or the read's own line; set_max_delay bounds the paths at one core period"
