# ============================================================================
# config.mk : place and route settings of guanaco_sb
# ============================================================================

FLOW_SETTINGS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = guanaco_sb
export DESIGN_NICKNAME = guanaco_sb
export PLATFORM        = asap7

# ---------------------------------------------------------------- libraries
# SLVT is loaded for the core clock tree alone; see DONT_USE_CELLS.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The wide derivative (flow variants wide*) keeps its line cache data in
# two 256x256 macros instead of four 256x128 ones.
ifneq ($(filter wide%,$(FLOW_VARIANT)),)
export DATA_MACRO_MASTER = fakeram7_256x256
else
export DATA_MACRO_MASTER = fakeram_256x128
endif
MACRO_MASTERS = $(DATA_MACRO_MASTER) fakeram7_64x28 fakeram7_64x256 fakeram_32x46

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list with a plain assignment after reading this
# file, so only an override holds. DFFHQx4 has no scan twin. No step picks
# an SLVT cell, and the core clock tree is moved to SLVT by post_cts.tcl.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

export LAYER_PARASITICS_FILE = $(FLOW_SETTINGS)/parasitics.tcl
export FUNC_SDC              = $(FLOW_SETTINGS)/../constraints/func.sdc
export SHIFT_SDC             = $(FLOW_SETTINGS)/../constraints/shift.sdc
export SDC_FILE              = $(FUNC_SDC)

# ---------------------------------------------------------------- floorplan
OUTLINE_FILE ?= $(FLOW_SETTINGS)/outline.mk
-include $(OUTLINE_FILE)

export PRE_FLOORPLAN_TCL     = $(FLOW_SETTINGS)/dont_use.tcl

export POST_FLOORPLAN_TCL    = $(FLOW_SETTINGS)/post_floorplan.tcl
export SCAN_EXCLUDE          = *sync_meta*
# Rows of the request head block (two bits a row) that share one copy of
# the enable gate from host_req_ready (head_enable.tcl, port_registers.tcl).
export HEAD_ENABLE_ROWS      = 4

ifneq ($(filter wide%,$(FLOW_VARIANT)),)
export MACRO_PLACEMENT_TCL   = $(FLOW_SETTINGS)/macros_wide.tcl
# Shares of the free core width west of the reorder buffer, between it
# and the data column, and between the data column and the tags, and the
# share of the free height south of the cache cluster.
export WIDE_HOST_BAND        = 0.20
export WIDE_ROB_CHANNEL      = 0.32
export WIDE_CACHE_CHANNEL    = 0.12
export WIDE_CLUSTER_Y        = 0.38
else
export MACRO_PLACEMENT_TCL   = $(FLOW_SETTINGS)/macros.tcl
endif
# Rows stop 2.16 um short of the macros' east and west edges, so that the
# wires leaving the pins there do not share their gcells with cell wiring.
export MACRO_PLACE_HALO      = 1.08 1.08
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08

export PDN_TCL               = $(FLOW_SETTINGS)/power_grid.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------- placement
# Cells spread to 52% leave the macro channels room for the buses that
# leave the macros (0.62 overflowed global routing there).
export PLACE_DENSITY                 = 0.52
export ESCAPE_BAND_ROB               = 6.48
ifneq ($(filter wide%,$(FLOW_VARIANT)),)
export ESCAPE_BAND_DATA              = 6.48
else
export ESCAPE_BAND_DATA              = 3.24
endif
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/first_placement.tcl
# Spare cell clusters go on a square grid of SPARE_PITCH um, with more
# clusters wherever a row point lies farther than SPARE_REACH um from
# every cluster, and the given count of added clusters among the cells of
# each unit that takes most ECOs.
export SPARE_PITCH                   = 21
export SPARE_REACH                   = 15
export SPARE_EXTRA                   = u_regs.* 3 u_lookup.* 4
export SPARE_PIN_CLEARANCE           = 5.4
# The macro halo of the rows, which the placement stage does not see.
export SPARE_MACRO_HALO              = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SCAN_CHAINS                   = 16
# Chains by domain, in order of chain number, near the shares of the scan
# flops (11,825 core, 2,864 emulator and 365 register port flops). The
# functional constraints time each scan pin against its chain's clock.
export SCAN_CHAIN_DOMAINS            = core_clk 12 emu_clk 3 cfg_clk 1
export SCAN_LOCKUP_CELL              = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL              = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT            = 20
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SETTINGS)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_GLOBAL_PLACE_TCL         = $(FLOW_SETTINGS)/placed.tcl

# ---------------------------------------------------------------- clock tree
export PRE_CTS_TCL            = $(FLOW_SETTINGS)/clock_tree.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_MUX_INPUT_BUFFER = BUFx4_ASAP7_75t_R
# Clock gates and their copies take the smallest of these cells that
# drives their cluster (cell, then most registers), in LVT. The copies are
# leaves of the core_clk tree, which stays SLVT, and an SLVT gate took
# twice the internal power of an LVT one (run record r17). In the 1.1 GHz
# grade ICGx3 on 19 registers gave a register clock slew of 60.4 ps at TT
# against sign-off's 60 ps (run r18), so that grade takes ICGx3 up to 10
# registers and ICGx5 above (run r19). The 1.0 GHz grade keeps the sizes of
# run r18 (57.7 ps), since with the larger gates its stride issue loop
# kept only 32.3 ps, under the 41 ps floor (run r19).
# The timing ECO's case variants of the grade (grade_1100_*) take its list.
ifneq ($(filter grade_1100%,$(FLOW_VARIANT)),)
export CLOCK_GATE_CELLS       = ICGx3_ASAP7_75t_L 10 ICGx5_ASAP7_75t_L 1000
else
export CLOCK_GATE_CELLS       = ICGx2_ASAP7_75t_L 10 ICGx3_ASAP7_75t_L 20 ICGx5_ASAP7_75t_L 1000
endif
export CLOCK_GATE_SINKS       = 32
export CLOCK_GATE_SPAN        = 50
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired 10 ps beyond zero after the clock tree, so that routed
# wires seldom take it under the timing ECO's target.
export HOLD_SLACK_MARGIN      = 10
# Extra setup uncertainty of the stride issue loop's registers in the
# repair after the clock tree (post_cts.tcl), in ps.
export STRIDE_LOOP_MARGIN_PS  = 50
export POST_CTS_TCL           = $(FLOW_SETTINGS)/post_cts.tcl
export PORT_BUFFER_CELL       = BUFx2_ASAP7_75t_L
export SCAN_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SETTINGS)/pre_global_route.tcl
# The design rule repair after the first route keeps this many percent
# inside the slew and capacitance limits, on every net and with the func
# mode's constant ports let go (pre_global_route.tcl).
export GRT_DRV_MARGIN         = 10
# A clock gate of the smallest size whose registers see more clock slew
# than this at SS after the first route takes the next size
# (pre_global_route.tcl); 0 leaves every gate as built.
export GRT_GATE_SLEW_PS       = 84

# ---------------------------------------------------------------- timing ECO
# The last misses after detailed routing are mended by sizing on the
# routed database (eco.tcl), which lists every cell that it changed.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_SETTINGS)/eco.tcl
# Slack that sign-off reads below the flow's timer on the routed host
# inputs, in ps, hold at FF and setup at SS, with the flow's timing on
# OpenROAD's extraction (run record r16: up to 0.7 and 1.5 ps). The ECO
# adds them to its margins.
export FLOW_HOLD_GAP_PS       = 1
export FLOW_SETUP_GAP_PS      = 2
# Slew and capacitance are repaired after detailed routing within this
# many percent of their limits (eco.tcl).
export ECO_DRV_MARGIN         = 5
# A clock gate whose registers see more clock slew than this at SS after
# routing takes the next size (eco.tcl); 84 ps at SS is about 57 ps at TT.
export ECO_GATE_SLEW_PS       = 84

# ---------------------------------------------------------------- final report
export POST_FINAL_REPORT_TCL  = $(FLOW_SETTINGS)/final_timing.tcl
