# ============================================================================
# power.mk : standard-cell power split from sign-off's power report
# ============================================================================

# ---------------------------------------------------------------- inputs
# Each grade's sign-off folder holds report.json and power/instances.tsv,
# the wide derivative's too.
# The layout is the final DEF that its power check read. POWER_BUILD is
# the build folder that the sign-off run used.
POWER_RUN_NAME     ?= $(RUN_NAME)
RUN_COMMIT         ?=
POWER_BUILD        ?= build
POWER_SIGNOFF_1000 ?= $(POWER_BUILD)/signoff/guanaco_sb
POWER_SIGNOFF_1100 ?= $(POWER_BUILD)/signoff/guanaco_sb_1100
POWER_LAYOUT_1000  ?= $(POWER_BUILD)/flow/results/asap7/guanaco_sb/base/6_final.def
POWER_LAYOUT_1100  ?= $(POWER_BUILD)/grade_1100/flow/results/asap7/guanaco_sb/grade_1100/6_final.def
POWER_SIGNOFF_WIDE ?= $(POWER_BUILD)/signoff/guanaco_sb_wide
POWER_LAYOUT_WIDE  ?= $(POWER_BUILD)/wide/flow/results/asap7/guanaco_sb/wide/6_final.def
POWER_OUTPUT       ?= doc/power_split.inc
POWER_TSV          ?= build/power_split.tsv
POWER_BAD          ?= build/power_split_bad

# $(call power_split,REPORT_1000,INSTANCES_1000,OUTPUTS). The planted reports
# are run without RUN_COMMIT, so the command then names none.
power_split = python3 scripts/power_split.py --run $(POWER_RUN_NAME) --commit $(or $(RUN_COMMIT),none) \
  --grade 1000 report=$(1) instances=$(2) def=$(POWER_LAYOUT_1000) \
  --grade 1100 report=$(POWER_SIGNOFF_1100)/report.json instances=$(POWER_SIGNOFF_1100)/power/instances.tsv \
    def=$(POWER_LAYOUT_1100) \
  --grade wide report=$(POWER_SIGNOFF_WIDE)/report.json instances=$(POWER_SIGNOFF_WIDE)/power/instances.tsv \
    def=$(POWER_LAYOUT_WIDE) $(3)

# ---------------------------------------------------------------- split
.PHONY: power-split power-split-bad
power-split:
	@if [ -z "$(POWER_RUN_NAME)" ] || [ "$(POWER_RUN_NAME)" = unnamed ] || [ -z "$(RUN_COMMIT)" ]; then \
	  echo "power-split: give RUN_NAME (or POWER_RUN_NAME) and RUN_COMMIT of the sign-off run"; exit 1; fi
	mkdir -p $(dir $(POWER_OUTPUT)) $(dir $(POWER_TSV))
	$(call power_split,$(POWER_SIGNOFF_1000)/report.json,$(POWER_SIGNOFF_1000)/power/instances.tsv,\
	  --output $(POWER_OUTPUT) --tsv $(POWER_TSV))
	python3 -m docutils --halt=warning $(POWER_OUTPUT) /dev/null

# ---------------------------------------------------------------- planted faults
# The 1.0 GHz grade's report is given once with instances.tsv cut to the
# instance, cell and total columns, and once with report.json missing its
# macro power. Each run must stop, name what is missing and write nothing.
power-split-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	sed -f tests/cases/power_without_split.sed $(POWER_SIGNOFF_1000)/power/instances.tsv > $(POWER_BAD)/instances.tsv
	sed -f tests/cases/power_report_without_macro.sed $(POWER_SIGNOFF_1000)/report.json > $(POWER_BAD)/report.json
	if $(call power_split,$(POWER_SIGNOFF_1000)/report.json,$(POWER_BAD)/instances.tsv,\
	     --output $(POWER_BAD)/split.inc --tsv $(POWER_BAD)/split.tsv) > $(POWER_BAD)/without_split.log 2>&1; then \
	  echo "power-split-bad: FAIL, the report without the per-instance split was taken"; exit 1; fi
	cat $(POWER_BAD)/without_split.log
	grep -q "lacks the per-instance split (no column internal_w, switching_w, leakage_w)" $(POWER_BAD)/without_split.log
	if $(call power_split,$(POWER_BAD)/report.json,$(POWER_SIGNOFF_1000)/power/instances.tsv,\
	     --output $(POWER_BAD)/split.inc --tsv $(POWER_BAD)/split.tsv) > $(POWER_BAD)/without_macro.log 2>&1; then \
	  echo "power-split-bad: FAIL, the report without its macro power was taken"; exit 1; fi
	cat $(POWER_BAD)/without_macro.log
	grep -q "has no figure macro_power_mw" $(POWER_BAD)/without_macro.log
	test ! -e $(POWER_BAD)/split.inc && test ! -e $(POWER_BAD)/split.tsv
	@echo "power-split-bad: PASS, both reports were refused and nothing was written"
