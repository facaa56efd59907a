# ============================================================================
# sim.mk : testbench runs in Verilator and in the four-state simulator
# ============================================================================

# ---------------------------------------------------------------- sources
SIM_CELL_DIR    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES  ?= $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
                   $(SIM_CELL_DIR)/asap7sc7p5t_OA_RVT_TT_201020.v
SIM_RTL_FILES   ?= rtl/sb_pkg.sv $(filter-out rtl/sb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_SRAM_FILES  ?= $(sort $(wildcard model/sram/*.sv))
SIM_MODEL_FILES := model/sb_ref_pkg.sv \
                   model/sb_ref_registers.sv \
                   model/sb_ref_model.sv
SIM_TB_FILES    := tb/sb_tb_clock.sv \
                   tb/sb_tb_reset.sv \
                   tb/sb_tb_emu_master.sv \
                   tb/sb_tb_host.sv \
                   tb/sb_tb_invalidate.sv \
                   tb/sb_tb_reg_master.sv \
                   tb/guanaco_sb_tb.sv
SIM_FILES       := $(SIM_RTL_FILES) $(SIM_SRAM_FILES) $(SIM_MODEL_FILES) $(SIM_TB_FILES)
SIM_TOP         := guanaco_sb_tb

# ---------------------------------------------------------------- runs
# The runs are the plusargs entries of design.json, as sign-off runs them,
# and the core clock period comes last, as sign-off adds it.
SIM_RUN_ARGS    := $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD_NS   ?= 1.0
SIM_PERIODS     ?= 1.0 0.909
SIM_SEED        ?= 1

# ---------------------------------------------------------------- Verilator
SIM_DIR         ?= $(BUILD_DIR)/sim
SIM_VERILATOR   ?= verilator
SIM_VFLAGS      ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -Wno-ZERODLY --top-module $(SIM_TOP)
SIM_BINARY      := $(SIM_DIR)/verilator/V$(SIM_TOP)

$(SIM_BINARY): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator
	$(SIM_VERILATOR) $(SIM_VFLAGS) -Mdir $(SIM_DIR)/verilator $(SIM_CELL_FILES) $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim sim-build sim-four-state
sim-build: $(SIM_BINARY)

# Each run passes when its last line is BENCH PASS.
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/period_$(SIM_PERIOD_NS)
	@failed=0; \
	for args in $(SIM_RUN_ARGS); do \
	  args=$${args//,/ }; test=$${args%% *}; test=$${test#+test=}; \
	  log=$(SIM_DIR)/period_$(SIM_PERIOD_NS)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  wall=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  ended=$$(grep -o 'finish at [0-9.]*[a-z]*' $$log | tail -1); \
	  printf '%-6s %-14s %-10s %-22s wall %5.1f s\n' $(SIM_PERIOD_NS) $$test "$$last" "$$ended" $$wall; \
	  [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# Every run at each core clock period of SIM_PERIODS.
.PHONY: sim-periods
sim-periods: $(SIM_BINARY)
	@failed=0; \
	for period in $(SIM_PERIODS); do \
	  $(MAKE) --no-print-directory sim SIM_PERIOD_NS=$$period || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- random start
# Flops, memories and bench variables start at random, as in the gate-level
# runs, with every assertion on. The bench switches the assertions on only
# after the fourth edge of each clock, once the resets have passed their
# synchronizers.
SIM_SEEDS       ?= 11 12 13 14 15 16
SIM_X_BINARY    := $(SIM_DIR)/verilator_x/V$(SIM_TOP)

$(SIM_X_BINARY): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/verilator_x
	$(SIM_VERILATOR) $(SIM_VFLAGS) --x-initial unique --x-assign unique -Mdir $(SIM_DIR)/verilator_x \
	  $(SIM_CELL_FILES) $(SIM_FILES) > $(SIM_DIR)/verilator_x/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator_x/build.log; exit 1)

.PHONY: sim-random
sim-random: $(SIM_X_BINARY)
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  for args in $(SIM_RUN_ARGS); do \
	    args=$${args//,/ }; test=$${args%% *}; test=$${test#+test=}; \
	    log=$(SIM_DIR)/verilator_x/$$test.$$seed.log; \
	    $(SIM_X_BINARY) +verilator+seed+$$seed +verilator+rand+reset+2 \
	      $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    printf '%-4s %-14s %s\n' $$seed $$test "$$last"; \
	    [ "$$last" = "BENCH PASS" ] || failed=1; \
	  done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- four-state simulator
SIM_POPPY       ?= poppy
SIM_POPPY_RUNS  ?= $(SIM_RUN_ARGS)

sim-four-state: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)/four_state
	@printf '%s\n' $(SIM_CELL_FILES) $(SIM_FILES) > $(SIM_DIR)/four_state/files.f
	@failed=0; \
	for args in $(SIM_POPPY_RUNS); do \
	  args=$${args//,/ }; test=$${args%% *}; test=$${test#+test=}; \
	  $(SIM_POPPY) sim -f $(SIM_DIR)/four_state/files.f --top $(SIM_TOP) --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 \
	    --seed $(SIM_SEED) $$args +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/four_state/$$test.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/four_state/$$test.log | tail -1); \
	  printf '%-14s %-10s exit %s\n' $$test "$$last" $$status; \
	  [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# ---------------------------------------------------------------- planted faults
# Each fault of tests/cases/bench_faults.mk is a patch to a copy of the RTL.
# The bench built from that copy must fail the named run, and its log must
# show the pattern that names the fault.
include tests/cases/bench_faults.mk

SIM_FAULT_DIR      ?= $(SIM_DIR)/faults
SIM_FAULT_JOBS     ?= 4
SIM_FAULT_PARALLEL ?= 3
SIM_FAULT_PERIODS  ?= $(SIM_PERIODS)

.PHONY: sim-faults
sim-faults:
	@$(MAKE) --no-print-directory -k -j $(SIM_FAULT_PARALLEL) $(SIM_FAULTS:%=sim-fault-%)

sim-fault-%: tests/cases/%.patch $(SIM_FILES)
	@rm -rf $(SIM_FAULT_DIR)/$*
	@mkdir -p $(SIM_FAULT_DIR)/$*
	@cp -r rtl $(SIM_FAULT_DIR)/$*/
	@patch --fuzz=0 -p1 -d $(SIM_FAULT_DIR)/$* < $< > $(SIM_FAULT_DIR)/$*/patch.log 2>&1 \
	  || { echo "$*: FAIL (patch does not apply)"; cat $(SIM_FAULT_DIR)/$*/patch.log; exit 1; }
	@$(SIM_VERILATOR) $(SIM_VFLAGS) -j $(SIM_FAULT_JOBS) -Mdir $(SIM_FAULT_DIR)/$*/obj $(SIM_CELL_FILES) \
	  $(SIM_RTL_FILES:%=$(SIM_FAULT_DIR)/$*/%) $(SIM_SRAM_FILES) $(SIM_MODEL_FILES) $(SIM_TB_FILES) \
	  > $(SIM_FAULT_DIR)/$*/build.log 2>&1 || { echo "$*: FAIL (build)"; tail -20 $(SIM_FAULT_DIR)/$*/build.log; exit 1; }
	@failed=0; \
	for period in $(SIM_FAULT_PERIODS); do \
	  log=$(SIM_FAULT_DIR)/$*/run_$$period.log; \
	  $(SIM_FAULT_DIR)/$*/obj/V$(SIM_TOP) $(SIM_FAULT_ARGS_$*) +seed=$(SIM_SEED) +period_ns=$$period > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$* at $$period ns: FAIL (passed on a bad input, see $$log)"; failed=1; \
	  elif ! grep -q -E '$(SIM_FAULT_EXPECT_$*)' $$log; then \
	    echo "$* at $$period ns: FAIL (no '$(SIM_FAULT_EXPECT_$*)' in $$log)"; failed=1; \
	  else \
	    echo "$* at $$period ns: PASS (failed as planted: $$(grep -m 1 -E '$(SIM_FAULT_EXPECT_$*)' $$log | cut -c 1-110))"; \
	  fi; \
	done; \
	exit $$failed

# The bench itself must reject a core clock slower than a third of emu_clk.
.PHONY: sim-clock-ratio-bad
sim-clock-ratio-bad: $(SIM_BINARY)
	@log=$(SIM_DIR)/clock_ratio_bad.log; \
	$(SIM_BINARY) +test=reset_emu +seed=$(SIM_SEED) +period_ns=15.0 > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "clock ratio: FAIL (passed on a bad input, see $$log)"; exit 1; fi; \
	grep -q 'clock ratio: core_clk period 15.000' $$log || { echo "clock ratio: FAIL (no clock ratio error in $$log)"; exit 1; }; \
	echo "clock ratio: PASS (failed as planted: $$(grep -m 1 'clock ratio' $$log | cut -c 1-110))"
