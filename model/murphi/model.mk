# ============================================================================
# model.mk : protocol model runs under rumur
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   ?= $(BUILD_DIR)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# ---------------------------------------------------------------- one run
# $(1) model name, $(2) fix turned off or "all", $(3) pass or fail expected
define model_run
	@mkdir -p $(MODEL_BUILD)
	@if [ "$(2)" = all ]; then \
	  cp $(MODEL_DIR)/$(1).m $(MODEL_BUILD)/$(1)_$(2).m; \
	else \
	  sed 's/^\(  $(2) *: *\)true;/\1false;/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m; \
	  grep -q '^  $(2) *: *false;' $(MODEL_BUILD)/$(1)_$(2).m || { echo "MODEL $(1) $(2): constant not found"; exit 1; }; \
	fi
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	@start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' $(MODEL_BUILD)/$(1)_$(2).log | tail -1); \
	if [ $$status -eq 124 ]; then echo "MODEL $(1) $(2): timed out"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "MODEL $(1) $(2): no state count in log"; exit 1; fi; \
	if [ "$(3)" = pass ] && { [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1)_$(2).log; }; then \
	  echo "MODEL $(1) $(2): FAIL, expected pass ($$states states, $$seconds s)"; exit 1; fi; \
	if [ "$(3)" = fail ] && { [ $$status -eq 0 ] || ! grep -q 'error trace for' $(MODEL_BUILD)/$(1)_$(2).log; }; then \
	  echo "MODEL $(1) $(2): FAIL, expected a counterexample ($$states states, $$seconds s)"; exit 1; fi; \
	printf 'MODEL %-20s %-26s %-4s states %10s  seconds %6.1f\n' $(1) $(2) $(3) $$states $$seconds \
	  | tee -a $(MODEL_BUILD)/summary.txt
endef

# ---------------------------------------------------------------- targets
.PHONY: model model_messages model_pipeline

model: model_messages model_pipeline

model_messages:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	$(call model_run,sb_messages,all,pass)
	$(call model_run,sb_messages,FIX_POISON_LEAVES_MATCH,fail)
	$(call model_run,sb_messages,FIX_ATTACH_PROMOTES,fail)

model_pipeline: model_messages
	$(call model_run,sb_lookup_pipeline,all,pass)
	$(call model_run,sb_lookup_pipeline,FIX_INTERLOCK_ALL_UPDATES,fail)
	$(call model_run,sb_lookup_pipeline,FIX_ATTACH_ON_FILL,fail)
	$(call model_run,sb_lookup_pipeline,FIX_PARITY_POISONS,fail)
	$(call model_run,sb_lookup_pipeline,FIX_POISON_LEAVES_MATCH,fail)
	$(call model_run,sb_lookup_pipeline,FIX_TAG_WRITE_AT_ISSUE,fail)
	$(call model_run,sb_lookup_pipeline,FIX_CLEAR_BEATS_FILL,fail)
	$(call model_run,sb_lookup_pipeline,FIX_TAG_RESERVED_AT_L0,fail)
	$(call model_run,sb_lookup_pipeline,FIX_COUNT_L3_ALLOCATION,fail)
