# ============================================================================
# sram_model.mk : poppy test of the 256x256 macro model
# ============================================================================

BUILD_DIR ?= build
FLOW_HOME ?= /opt/orfs/flow

# ---------------------------------------------------------------- sources
SRAM_MODEL_DIR    ?= $(BUILD_DIR)/sram_model
SRAM_MODEL_POPPY  ?= poppy
SRAM_MODEL_SEED   ?= 1
SRAM_MODEL_TOP    := fakeram7_256x256_tb
SRAM_MODEL_BENCH  := tests/cases/fakeram7_256x256_tb.sv
SRAM_MODEL_HALF   := model/sram/fakeram_256x128.sv
SRAM_MODEL_FILE   ?= model/sram/fakeram7_256x256.sv

# The kit's behavioural model is read in place. Its .sv namesake is an
# empty black box, so the .v file is the one with behaviour.
SRAM_MODEL_KIT    ?= $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v

# $(call sram_model_run,MODEL,WORK,OPTIONS) writes WORK/run.log and leaves
# the simulator's exit status in $$status.
sram_model_run = mkdir -p $(2) && \
                 printf '%s\n' $(SRAM_MODEL_HALF) $(1) $(SRAM_MODEL_BENCH) > $(2)/files.f && \
                 { $(SRAM_MODEL_POPPY) sim -f $(2)/files.f --top $(SRAM_MODEL_TOP) --timescale 1ns/1ps \
                     -nospecify --threads 1 --build-threads 1 --seed $(SRAM_MODEL_SEED) $(3) \
                     > $(2)/run.log 2>&1; status=$$?; }

# ---------------------------------------------------------------- good model
# Passes on exit 0 with the PASS line and no error in the log.
.PHONY: sram-model-test
sram-model-test: $(SRAM_MODEL_FILE) $(SRAM_MODEL_HALF) $(SRAM_MODEL_BENCH)
	@rm -rf $(SRAM_MODEL_DIR)/model
	@$(call sram_model_run,$(SRAM_MODEL_FILE),$(SRAM_MODEL_DIR)/model,); \
	log=$(SRAM_MODEL_DIR)/model/run.log; \
	grep '^SUMMARY' $$log; \
	if [ $$status -eq 0 ] && grep -q -x 'SRAM MODEL PASS' $$log && ! grep -q -E '^(ERROR|FATAL)' $$log; then \
	  echo "sram-model-test: PASS ($(SRAM_MODEL_FILE))"; \
	else \
	  grep -m 10 -A 3 -E '^(ERROR|FATAL|error)' $$log; \
	  echo "sram-model-test: FAIL (exit $$status, see $$log)"; exit 1; \
	fi

# ---------------------------------------------------------------- kit model
# The kit's model must fail from a four-state start and from a zero start,
# as a two-state simulator begins. From an unknown start its OR of the
# write keeps the word unknown, and from zero the first miss is the old
# word returned in a write cycle. A failure counts only with the test's
# own FAIL line, so that a build error is not taken for a catch.
.PHONY: sram-model-test-bad
sram-model-test-bad: $(SRAM_MODEL_KIT) $(SRAM_MODEL_HALF) $(SRAM_MODEL_BENCH)
	@rm -rf $(SRAM_MODEL_DIR)/kit_unknown $(SRAM_MODEL_DIR)/kit_zero
	@failed=0; \
	for start in unknown zero; do \
	  work=$(SRAM_MODEL_DIR)/kit_$$start; log=$$work/run.log; \
	  if [ $$start = zero ]; then options="--x-initial 0"; else options=""; fi; \
	  $(call sram_model_run,$(SRAM_MODEL_KIT),$$work,$$options); \
	  if [ $$status -eq 0 ] || grep -q -x 'SRAM MODEL PASS' $$log; then \
	    echo "sram-model-test-bad, $$start start: FAIL (passed on the kit's model, see $$log)"; failed=1; \
	  elif ! grep -q 'SRAM MODEL FAIL:' $$log; then \
	    grep -m 5 -i 'error' $$log; \
	    echo "sram-model-test-bad, $$start start: FAIL (no FAIL line, exit $$status, see $$log)"; failed=1; \
	  else \
	    echo "sram-model-test-bad, $$start start: PASS (failed on the kit's model)"; \
	    grep -m 1 -A 2 '^ERROR' $$log | sed 's/^/  /'; \
	    grep -m 1 -o 'SRAM MODEL FAIL:.*' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$failed
