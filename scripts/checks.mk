# ============================================================================
# checks.mk : project checks of the targets that sign-off leaves out
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/checks.mk

BUILD_DIR      ?= build
CHECKS_DIR     ?= $(BUILD_DIR)/checks
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
RESULTS_DIR    ?= $(BUILD_DIR)/flow/results/asap7/guanaco_sb/$(FLOW_VARIANT)
SYNTH_NETLIST  ?= $(BUILD_DIR)/synth/guanaco_sb.v
OUTLINE_FILE   ?= flow/outline.mk
FUNC_SDC       ?= constraints/func.sdc
SHIFT_SDC      ?= constraints/shift.sdc
OPENROAD       ?= openroad

FINAL_DEF      ?= $(RESULTS_DIR)/6_final.def
FINAL_NETLIST  ?= $(RESULTS_DIR)/6_final.v
CLOCK_SPEF     ?=
SKEW_SCHEDULE  ?= flow/skew_schedule.tsv
SKEW_UNMET     ?= tests/cases/skew_schedule_unmet.tsv
SKEW_HANDOFF   ?= $(CHECKS_DIR)/skew_achieved.tsv
RUN_NAME       ?= unnamed
SCAN_NETLIST   ?= $(FINAL_NETLIST)
RESET_NETLIST  ?=
RESET_RTL      ?= rtl/sb_pkg.sv $(filter-out rtl/sb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ---------------------------------------------------------------- kit views
KIT_LIBS   = $(PLATFORM_DIR)/lib/NLDM
KIT_CELLS  = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACROS     = $(MACRO_MASTERS)
MODELS     = $(MACROS:%=model/sram/%.sv)

CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

corner_libs = $(foreach vt,RVT LVT SLVT, \
                $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(MACROS:%=$(KIT_LIBS)/%.lib)

# The kit's Verilog holds the RVT cells only. The LVT and SLVT cells are
# the same models under their own names, made in the build folder.
CELL_MODELS = $(KIT_CELLS) \
              $(foreach vt,L SL,$(patsubst %.v,$(CHECKS_DIR)/cells/%_$(vt).v,$(notdir $(KIT_CELLS))))

$(CHECKS_DIR)/cells/%_L.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_DIR)/cells/%_SL.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# ---------------------------------------------------------------- helpers
# $(call logged,COMMAND,LOG) keeps the whole log and shows all but the
# tools' own banner, information and warnings.
logged = $(1) > $(2) 2>&1; status=$$?; \
         grep -v -E '^\[(INFO|WARNING)|^(OpenROAD|Features|This program|Components) ' $(2); exit $$status

# $(call simulated,COMMAND,LOG,NAME) shows the items and the first errors.
# A bench that passes while the simulator reports an error, such as a
# failed assertion in the design, still fails.
simulated = $(1) > $(2) 2>&1; status=$$?; \
            grep -E '^(reset |scan |note:|error:)' $(2); grep -m 10 -i -A 1 ': error\|^error' $(2); \
            grep -E '^$(3)(: | trace: )' $(2); \
            if [ $$status -ne 0 ] && grep -q -E '^$(3): PASS' $(2); then echo "$(3): FAIL (simulator errors)"; fi; \
            exit $$status

# $(call expect_failure,COMMAND,LOG,PATTERNS) passes only where the command
# fails and its log shows each pattern, which names the planted fault.
expect_failure = if $(1) > $(2) 2>&1; then echo "passed on a bad input, see $(2)"; exit 1; fi; \
                 $(foreach pattern,$(3),grep -E '$(pattern)' $(2) || { echo "no $(pattern) in $(2)"; exit 1; };) true

# ---------------------------------------------------------------- clock tree
# $(call clock_checks,MODE,SDC,SCHEDULE,HANDOFF,WORK)
clock_checks = { mkdir -p $(5) && \
               CHECK_MODE=$(1) CHECK_RUN=$(RUN_NAME) CHECK_SDC="$(2)" CHECK_SCHEDULE="$(3)" CHECK_HANDOFF="$(4)" CHECK_WORK=$(5) \
               CHECK_DESIGN=$(FINAL_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SPEF="$(CLOCK_SPEF)" \
               CHECK_SS_LIBS="$(strip $(call corner_libs,SS))" CHECK_FF_LIBS="$(strip $(call corner_libs,FF))" \
               CHECK_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_RC_SCRIPT=flow/parasitics.tcl \
               PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit scripts/clock_checks.tcl; }

.PHONY: check-clocks check-clocks-func check-clocks-shift check-clocks-bad check-clocks-master-bad
check-clocks: check-clocks-func check-clocks-shift

check-clocks-func:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call clock_checks,func,$(FUNC_SDC),$(SKEW_SCHEDULE),$(SKEW_HANDOFF),$(CHECKS_DIR)/clocks_func),$(CHECKS_DIR)/clocks_func.log)

check-clocks-shift:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call clock_checks,shift,$(SHIFT_SDC),,,$(CHECKS_DIR)/clocks_shift),$(CHECKS_DIR)/clocks_shift.log)

check-clocks-bad:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call clock_checks,func,$(FUNC_SDC) tests/cases/clock_slew_tight.sdc,$(SKEW_UNMET),$(CHECKS_DIR)/skew_unmet.tsv,$(CHECKS_DIR)/clocks_bad),$(CHECKS_DIR)/clocks_bad.log,group.data_macros.SS.*FAIL core_clk.tree.slew.SS.*FAIL)

# The clock check run with the other grade's data macro master finds no
# macro of it, and must fail rather than time another path.
WRONG_DATA_MACRO = $(if $(filter fakeram7_256x256,$(DATA_MACRO_MASTER)),fakeram_256x128,fakeram7_256x256)

check-clocks-master-bad:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,{ export DATA_MACRO_MASTER=$(WRONG_DATA_MACRO); $(call clock_checks,func,$(FUNC_SDC),$(SKEW_SCHEDULE),$(CHECKS_DIR)/skew_master_bad.tsv,$(CHECKS_DIR)/clocks_master_bad); },$(CHECKS_DIR)/clocks_master_bad.log,error:.no.$(WRONG_DATA_MACRO).macro.found)

# ---------------------------------------------------------------- clock wire
# Tree nets are held to the clock layers of the flow's settings.
CLOCK_PORTS     ?= core_clk emu_clk cfg_clk scan_clk
CLOCK_MIN_LAYER  = $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *= *//p' flow/config.mk)

# $(call clock_wire,DESIGN,CLOCKS)
clock_wire = { CHECK_DESIGN=$(1) CHECK_CLOCKS="$(2)" CHECK_MIN_LAYER=$(CLOCK_MIN_LAYER) CHECK_LEFS="$(CHECK_LEFS)" \
             $(OPENROAD) -no_init -exit scripts/clock_wire.tcl; }

.PHONY: check-clock-wire check-clock-wire-bad
check-clock-wire:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call clock_wire,$(FINAL_DEF),$(CLOCK_PORTS)),$(CHECKS_DIR)/clock_wire.log)

check-clock-wire-bad:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call clock_wire,tests/cases/clock_wire_low_tree.def,core_clk),$(CHECKS_DIR)/clock_wire_bad.log,tree.wire.below.M4.*FAIL tree.net.tree_net.has.3)

# ---------------------------------------------------------------- cell mix
# The starting utilization takes the synthesized netlist into the core of
# the frozen outline.
CORE_AREA_UM = $(shell sed -n 's/^export CORE_AREA *= *//p' $(OUTLINE_FILE))

# $(call cell_mix,STAGE,DESIGN)
cell_mix = { CHECK_STAGE=$(1) CHECK_DESIGN=$(2) CHECK_TOP=guanaco_sb CHECK_CORE_AREA="$(CORE_AREA_UM)" \
           CHECK_LEFS="$(CHECK_LEFS)" $(OPENROAD) -no_init -exit scripts/cell_mix.tcl; }

.PHONY: check-cell-mix check-cell-mix-start check-cell-mix-final check-cell-mix-bad
check-cell-mix: check-cell-mix-start check-cell-mix-final

check-cell-mix-start:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call cell_mix,start,$(SYNTH_NETLIST)),$(CHECKS_DIR)/cell_mix_start.log)

check-cell-mix-final:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call cell_mix,final,$(FINAL_DEF)),$(CHECKS_DIR)/cell_mix_final.log)

check-cell-mix-bad:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call cell_mix,start,tests/cases/cell_mix_over.def),$(CHECKS_DIR)/cell_mix_bad_start.log,starting.utilization.*FAIL)
	@$(call expect_failure,$(call cell_mix,final,tests/cases/cell_mix_over.def),$(CHECKS_DIR)/cell_mix_bad_final.log,hold.buffers.*FAIL SLVT.cells.*FAIL)

# ---------------------------------------------------------------- scan flush
# $(call logic_only,NETLIST,COPY) drops the instances without pins (taps,
# fill and decap), for which the kit has no model.
logic_only = sed -E '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\( *\);$$/d' $(1) > $(2)

# $(call scan_flush,NETLIST,WORK): the chains are traced in the netlist, and
# the simulator then flushes each through its traced length.
scan_flush = { mkdir -p $(2) && \
             CHECK_NETLIST=$(1) CHECK_TOP=guanaco_sb CHECK_CHAINS=$(2)/chains.txt CHECK_LEFS="$(CHECK_LEFS)" \
             $(OPENROAD) -no_init -exit scripts/scan_flush.tcl && \
             $(call logic_only,$(1),$(2)/netlist.v) && \
             printf '%s\n' $(CELL_MODELS) $(MODELS) $(2)/netlist.v scripts/scan_flush.sv > $(2)/files.f && \
             $(call simulate_netlist,$(2)/files.f,scan_flush,+chains=$(2)/chains.txt); }

.PHONY: check-scan check-scan-bad
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	@$(call simulated,$(call scan_flush,$(SCAN_NETLIST),$(CHECKS_DIR)/scan),$(CHECKS_DIR)/scan.log,scan_flush)

check-scan-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call scan_flush,tests/cases/scan_broken_chain.v,$(CHECKS_DIR)/scan_bad),$(CHECKS_DIR)/scan_bad.log,chain.5.*FAIL scan_flush:.FAIL)

# ---------------------------------------------------------------- four-state reset
# $(call reset_x,FILES,WORK,SIMULATE)
reset_x = { mkdir -p $(2) && \
          printf '%s\n' $(1) scripts/reset_four_state.sv > $(2)/files.f && \
          $(call $(3),$(2)/files.f,reset_four_state,); }

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad
check-reset-x: check-reset-x-rtl $(if $(RESET_NETLIST),check-reset-x-netlist)

check-reset-x-rtl:
	mkdir -p $(CHECKS_DIR)
	@$(call simulated,$(call reset_x,$(RESET_RTL) $(MODELS) $(KIT_CELLS),$(CHECKS_DIR)/reset_rtl,simulate),$(CHECKS_DIR)/reset_rtl.log,reset_four_state)

check-reset-x-netlist: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/reset_netlist
	$(call logic_only,$(RESET_NETLIST),$(CHECKS_DIR)/reset_netlist/netlist.v)
	@$(call simulated,$(call reset_x,$(CELL_MODELS) $(MODELS) $(CHECKS_DIR)/reset_netlist/netlist.v,$(CHECKS_DIR)/reset_netlist,simulate_netlist),$(CHECKS_DIR)/reset_netlist.log,reset_four_state)

# The patch is applied to a copy of the RTL, and must apply cleanly.
check-reset-x-bad:
	rm -rf $(CHECKS_DIR)/reset_bad
	mkdir -p $(CHECKS_DIR)/reset_bad
	cp -r rtl $(CHECKS_DIR)/reset_bad/
	patch --fuzz=0 -p1 -d $(CHECKS_DIR)/reset_bad < tests/cases/reset_missing_emu_rsp_valid.patch
	@$(call expect_failure,$(call reset_x,$(RESET_RTL:%=$(CHECKS_DIR)/reset_bad/%) $(MODELS) $(KIT_CELLS),$(CHECKS_DIR)/reset_bad,simulate),$(CHECKS_DIR)/reset_bad.log,emu_rsp_valid.unknown.*FAIL reset_four_state:.FAIL)

# ---------------------------------------------------------------- placed paths
# Failing endpoints by class at placement, and the host request pairs:
# for each bit, the host_req_ready input path plus the data output path.
PLACED_DB ?= $(RESULTS_DIR)/3_place.def

# $(call placed_paths,DESIGN,EDIT)
placed_paths = { mkdir -p $(CHECKS_DIR)/placed_paths && CHECK_WORK=$(CHECKS_DIR)/placed_paths \
               CHECK_DESIGN=$(1) CHECK_EDIT=$(2) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC="$(FUNC_SDC)" CHECK_RC_SCRIPT=flow/parasitics.tcl \
               CHECK_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
               CHECK_SS_LIBS="$(strip $(call corner_libs,SS))" CHECK_FF_LIBS="$(strip $(call corner_libs,FF))" \
               PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -exit scripts/placed_paths.tcl; }

.PHONY: check-placed-paths check-placed-paths-bad
check-placed-paths:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call placed_paths,$(PLACED_DB),),$(CHECKS_DIR)/placed_paths.log)

# The same report on the routed layout, where the pairs are only reported.
.PHONY: check-routed-paths
check-routed-paths:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,$(call placed_paths,$(FINAL_DEF),),$(CHECKS_DIR)/routed_paths.log) || true

# The same check with the head flop of host_req_data[0] moved to the east
# edge must fail on that bit.
check-placed-paths-bad:
	mkdir -p $(CHECKS_DIR)
	@$(call expect_failure,$(call placed_paths,$(PLACED_DB),tests/cases/head_flop_east.tcl),$(CHECKS_DIR)/placed_paths_bad.log,pair.host_req_data.0.*FAIL)

# ---------------------------------------------------------------- kept nets
# The nets that a metal-only ECO taps must reach the routed netlist under
# their own names.
KEPT_NETS ?= flow/kept_nets.txt

.PHONY: check-kept-nets check-kept-nets-bad
check-kept-nets:
	mkdir -p $(CHECKS_DIR)
	@$(call logged,python3 scripts/kept_nets.py $(SYNTH_NETLIST) $(KEPT_NETS),$(CHECKS_DIR)/kept_nets_synth.log)
	@$(call logged,python3 scripts/kept_nets.py $(FINAL_NETLIST) $(KEPT_NETS),$(CHECKS_DIR)/kept_nets_final.log)

# The same check on a copy of the netlist in which synthesis has merged
# read_value[3] into its load must fail on that net.
check-kept-nets-bad:
	mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/kept_net_merged.sed $(SYNTH_NETLIST) > $(CHECKS_DIR)/kept_net_merged.v
	@$(call expect_failure,python3 scripts/kept_nets.py $(CHECKS_DIR)/kept_net_merged.v $(KEPT_NETS),$(CHECKS_DIR)/kept_nets_bad.log,FAIL.kept_net.u_regs.read_value.3.)

# ---------------------------------------------------------------- all
.PHONY: checks checks-bad
checks: check-clocks check-clock-wire check-cell-mix check-scan check-reset-x check-kept-nets
# The planted RTL faults (sim-faults, sim-clock-ratio-bad) do not depend on
# the grade, and the top-level sign-off runs them once.
checks-bad: check-clocks-bad check-clocks-master-bad check-clock-wire-bad check-cell-mix-bad check-scan-bad check-reset-x-bad check-kept-nets-bad
