# ============================================================================
# Makefile : build, check and sign-off targets of guanaco_sb
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the sign-off runs of make signoff.
SIGNOFF_FLAGS ?=

# ---------------------------------------------------------------- speed grades
# GRADE picks the speed grade: 1000 (core_clk 1.0 GHz) or 1100 (1.1 GHz).
# Both build from the same RTL and constraints; each has its own sign-off
# configuration, core period, clock schedule, flow variant and build
# folder, so that neither overwrites the other. The grade's settings are
# set with := so that a grade's sub-make does not take the caller's.
GRADE ?= 1000
ifeq ($(GRADE),1000)
CONFIG        := signoff/guanaco_sb.toml
BUILD_DIR     ?= build
FLOW_VARIANT  ?= base
SKEW_SCHEDULE := flow/skew_schedule.tsv
else ifeq ($(GRADE),1100)
CONFIG        := signoff/guanaco_sb_1100.toml
BUILD_DIR     ?= build/grade_1100
FLOW_VARIANT  ?= grade_1100
SKEW_SCHEDULE := flow/skew_schedule_1100.tsv
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif

# The core period in ps is set once for each grade, in the vars of its
# sign-off configuration's modes, and the constraints read it from here.
export CORE_PERIOD_PS := $(shell sed -n 's/^vars *= *{ *CORE_PERIOD_PS *= *"\([0-9]*\)" *}.*/\1/p' $(CONFIG) | sort -u)
ifneq ($(words $(CORE_PERIOD_PS)),1)
$(error $(CONFIG) gives no single CORE_PERIOD_PS: '$(CORE_PERIOD_PS)')
endif

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include tools/flow.mk
include tools/sim.mk
include scripts/checks.mk
include tools/equiv.mk
include tools/timing_eco.mk
include scripts/port_timing.mk
include scripts/power.mk
include model/murphi/model.mk

.DEFAULT_GOAL := ci

# ---------------------------------------------------------------- landing checks
# What every landing runs: the function checks on the RTL, the bench at each
# core clock period of SIM_PERIODS with the planted RTL faults, the flow
# through global placement, equivalence of its netlist, the early constraint
# check and the floorplan check with its planted faults (a host pin on the
# wrong edge, a spare cluster in a macro halo), the kept-net check with its
# planted fault (synthesis itself fails on a missing kept net), and the
# 1.1 GHz grade through placement. The count is that of the steps run.
CI_STEPS := docs ci-function sim-periods sim-faults place equiv ci-early check_floorplan check_floorplan_fault \
            check_spare_fault check-kept-nets-bad ci-grade-1100

.PHONY: ci ci-function ci-early docs
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

# The 1.1 GHz grade through placement: its early constraint check, the
# floorplan check, and the host request pairs with their planted fault.
.PHONY: ci-grade-1100
ci-grade-1100:
	$(MAKE) --no-print-directory GRADE=1100 placed ci-early check_floorplan check-placed-paths check-placed-paths-bad

docs:
	for file in doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/function

ci-early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS_DIR)/3_3_place_gp.def \
	  --out $(BUILD_DIR)/signoff/early

# ---------------------------------------------------------------- integration figures
# The figures of the integration notes for both grades from one release
# run: sections 1 to 11 and the open items into FIGURES_OUTPUT, the spare
# cells of section 12 into SPARE_OUTPUT, from the base layout of each grade
# with its checks, views and sign-off report.
FIGURES_BUILD        ?= build
FIGURES_VARIANT_1000 ?= base
FIGURES_REPORT_1000  ?= $(FIGURES_BUILD)/signoff/guanaco_sb/report.json
FIGURES_CHECKS_1000  ?= $(FIGURES_BUILD)/checks
FIGURES_HANDOFF_1000 ?= $(FIGURES_BUILD)/handoff
FIGURES_SPARES_1000  ?= $(FIGURES_BUILD)/flow/results/asap7/guanaco_sb/$(FIGURES_VARIANT_1000)/6_final_spare_cells.tsv
FIGURES_VARIANT_1100 ?= grade_1100
FIGURES_REPORT_1100  ?= $(FIGURES_BUILD)/signoff/guanaco_sb_1100/report.json
FIGURES_CHECKS_1100  ?= $(FIGURES_BUILD)/grade_1100/checks
FIGURES_HANDOFF_1100 ?= $(FIGURES_BUILD)/grade_1100/handoff
FIGURES_OUTPUT       ?= doc/integration_figures.inc
SPARE_OUTPUT         ?= doc/spare_figures.inc
RUN_COMMIT           ?=

# Open items that are not rows of signoff/pending, as reStructuredText.
FIGURES_OPEN ?= \
  --open "mutant survivors" "mutants 27, 97 and 107 survive the testbench (*Guanaco-SB specification*, section 11.4.1)." \
  --open "SRAM views" "all macro timing and power are estimates from typical-only views (section 8)."

# Arguments: figures output, spare output, checks and spare list of the
# 1.0 GHz grade. An empty output is not written.
figures_command = python3 scripts/integration_figures.py --build $(FIGURES_BUILD) \
  --run $(RUN_NAME) --commit $(RUN_COMMIT) $(if $(1),--output $(1)) $(if $(2),--spare-output $(2)) $(FIGURES_OPEN) \
  --grade 1000 variant=$(FIGURES_VARIANT_1000) report=$(FIGURES_REPORT_1000) \
    checks=$(3) handoff=$(FIGURES_HANDOFF_1000) spares=$(4) \
  --grade 1100 variant=$(FIGURES_VARIANT_1100) report=$(FIGURES_REPORT_1100) \
    checks=$(FIGURES_CHECKS_1100) handoff=$(FIGURES_HANDOFF_1100)

.PHONY: integration-figures integration-figures-bad
integration-figures:
	@if [ "$(RUN_NAME)" = unnamed ] || [ -z "$(RUN_COMMIT)" ]; then \
	  echo "integration-figures: give RUN_NAME and RUN_COMMIT of the release run"; exit 1; fi
	$(call figures_command,$(FIGURES_OUTPUT),$(SPARE_OUTPUT),$(FIGURES_CHECKS_1000),$(FIGURES_SPARES_1000))
	python3 -m docutils --halt=warning doc/integration.rst /dev/null

# The same run must stop, name the missing figure and write nothing, once
# with the clock check log of the 1.0 GHz grade missing its skew line, and
# once with its spare list missing the tie-low cell of a cluster.
FIGURES_BAD ?= build/integration_figures_bad

integration-figures-bad:
	rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)/checks
	cp $(FIGURES_CHECKS_1000)/clocks_func.log $(FIGURES_CHECKS_1000)/clock_wire.log $(FIGURES_CHECKS_1000)/cell_mix_final.log \
	  $(FIGURES_CHECKS_1000)/scan.log $(FIGURES_CHECKS_1000)/skew_achieved.tsv $(FIGURES_BAD)/checks/
	sed -i -f tests/cases/clock_log_without_skew.sed $(FIGURES_BAD)/checks/clocks_func.log
	if $(call figures_command,$(FIGURES_BAD)/figures.inc,,$(FIGURES_BAD)/checks,$(FIGURES_SPARES_1000)) \
	     2> $(FIGURES_BAD)/figures.log; then \
	  echo "integration-figures-bad: FAIL, the broken clock log was taken"; exit 1; fi
	cat $(FIGURES_BAD)/figures.log
	grep -q "skew outside the schedule SS" $(FIGURES_BAD)/figures.log
	test ! -e $(FIGURES_BAD)/figures.inc
	sed -f tests/cases/spare_list_without_tie.sed $(FIGURES_SPARES_1000) > $(FIGURES_BAD)/spare_cells.tsv
	! cmp -s $(FIGURES_SPARES_1000) $(FIGURES_BAD)/spare_cells.tsv
	if $(call figures_command,,$(FIGURES_BAD)/spare.inc,$(FIGURES_CHECKS_1000),$(FIGURES_BAD)/spare_cells.tsv) \
	     2> $(FIGURES_BAD)/spare.log; then \
	  echo "integration-figures-bad: FAIL, the spare list without a tie-low cell was taken"; exit 1; fi
	cat $(FIGURES_BAD)/spare.log
	grep -q "spare tie cells" $(FIGURES_BAD)/spare.log
	test ! -e $(FIGURES_BAD)/spare.inc
	@echo "integration-figures-bad: PASS, the missing figures were named and nothing was written"

# ---------------------------------------------------------------- sign-off
# Both speed grades, side by side on their own cores: the base with its
# spare cells to GDS, its views, own checks with their planted faults, the
# proof of its routed netlist and its whole sign-off run; in the 1.1 GHz
# grade also the planted cases of the timing ECO stage. The planted RTL
# faults are run once, since both grades share them, and the power split
# must refuse its two planted reports. A failing check does
# not stop the others; the target fails at the end if any failed. Each
# grade's log is build/signoff_GRADE.log.
SIGNOFF_CPUS_1000 ?= 0-6
SIGNOFF_CPUS_1100 ?= 7-13

.PHONY: signoff signoff-grade signoff-base
signoff:
	mkdir -p $(BUILD_DIR)
	status=0; \
	$(MAKE) --no-print-directory signoff-grade GRADE=1000 FLOW_CPUS=$(SIGNOFF_CPUS_1000) SYNTH_CPUS=$(SIGNOFF_CPUS_1000) \
	  > $(BUILD_DIR)/signoff_1000.log 2>&1 & grade_1000=$$!; \
	$(MAKE) --no-print-directory signoff-grade GRADE=1100 FLOW_CPUS=$(SIGNOFF_CPUS_1100) SYNTH_CPUS=$(SIGNOFF_CPUS_1100) \
	  > $(BUILD_DIR)/signoff_1100.log 2>&1 & grade_1100=$$!; \
	$(MAKE) --no-print-directory -k sim-faults sim-clock-ratio-bad || status=1; \
	wait $$grade_1000 || { echo "grade 1000: FAIL, see $(BUILD_DIR)/signoff_1000.log"; status=1; }; \
	wait $$grade_1100 || { echo "grade 1100: FAIL, see $(BUILD_DIR)/signoff_1100.log"; status=1; }; \
	$(MAKE) --no-print-directory power-split-bad > $(BUILD_DIR)/power_split_bad.log 2>&1 \
	  || { echo "power-split-bad: FAIL, see $(BUILD_DIR)/power_split_bad.log"; status=1; }; \
	tail -n 1 $(BUILD_DIR)/power_split_bad.log; \
	for grade in 1000 1100; do \
	  echo "---- grade $$grade"; \
	  grep -E "^(PASS|FAIL|SIGNOFF)|: (PASS|FAIL)|^clock_checks|^cell_mix|FAIL" $(BUILD_DIR)/signoff_$$grade.log | tail -n 90; \
	done; \
	exit $$status

# One grade (GRADE=1000 or 1100) to its sign-off.
signoff-grade: placed final handoff
	$(MAKE) --no-print-directory signoff-base

signoff-base:
	status=0; \
	$(MAKE) -k checks checks-bad check-placed-paths check-placed-paths-bad check-routed-paths \
	  equiv-final equiv-routed-bad $(if $(filter 1100,$(GRADE)),timing-eco-cases) \
	  RESET_NETLIST=$(RESULTS_DIR)/6_final.v || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
