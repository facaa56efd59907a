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
# GRADE picks the speed grade: 1000 (core_clk 1.0 GHz), 1100 (1.1 GHz),
# or wide, the 1.0 GHz derivative whose line cache data stands in two
# 256x256 macros. Each has its own sign-off configuration, design
# description, core period, clock schedule, flow variant and build folder,
# so that none overwrites another. The grade's settings are set with := so
# that a grade's sub-make does not take the caller's.
GRADE ?= 1000
ifeq ($(GRADE),1000)
CONFIG        := signoff/guanaco_sb.toml
DESIGN        := design.json
BUILD_DIR     ?= build
FLOW_VARIANT  ?= base
SKEW_SCHEDULE := flow/skew_schedule.tsv
DATA_MACRO    := fakeram_256x128
else ifeq ($(GRADE),1100)
CONFIG        := signoff/guanaco_sb_1100.toml
DESIGN        := design_1100.json
BUILD_DIR     ?= build/grade_1100
FLOW_VARIANT  ?= grade_1100
SKEW_SCHEDULE := flow/skew_schedule_1100.tsv
DATA_MACRO    := fakeram_256x128
else ifeq ($(GRADE),wide)
CONFIG        := signoff/guanaco_sb_wide.toml
DESIGN        := design_wide.json
BUILD_DIR     ?= build/wide
FLOW_VARIANT  ?= wide
SKEW_SCHEDULE := flow/skew_schedule_wide.tsv
SKEW_UNMET    := tests/cases/skew_schedule_unmet_wide.tsv
DATA_MACRO    := fakeram7_256x256
# The derivative keeps the 1.0 GHz grade's core and die (its channel slot).
OUTLINE_FILE  := flow/outline_wide.mk
export OUTLINE_SLOT_CORE := 2.160 2.160 141.264 224.640
else
$(error GRADE is 1000, 1100 or wide, not $(GRADE))
endif

# Every build of a grade reads the RTL and macros of its design
# description, so that the derivative's own files stay out of the
# released grades' builds.
RTL_FILES     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN) lists no RTL files)
endif
export MACRO_MASTERS     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN))
export DATA_MACRO_MASTER := $(DATA_MACRO)
ifeq ($(filter $(DATA_MACRO),$(MACRO_MASTERS)),)
$(error $(DESIGN) lists no $(DATA_MACRO) macro)
endif
SIM_RTL_FILES  := $(RTL_FILES)
SIM_SRAM_FILES := $(MACRO_MASTERS:%=model/sram/%.sv)
RESET_RTL      := $(RTL_FILES)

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
include tools/sram_model.mk

.DEFAULT_GOAL := ci

# ---------------------------------------------------------------- landing checks
# What every landing runs, in five lanes side by side: the function checks
# on the RTL; the bench at each core clock period of SIM_PERIODS with the
# planted RTL faults and the 256x256 model's own test; the 1.0 GHz grade
# through global placement with the equivalence of its netlist, the early
# constraint check, the floorplan check with its planted faults (a host
# pin on the wrong edge, a spare cluster in a macro halo) and the kept-net
# check with its planted fault; the 1.1 GHz grade through placement; and
# the wide derivative's lock, design and bench items, its placement, early
# check, floorplan check and the equivalence of its placed netlist. The
# steps of a lane run in order, each with its own log in CI_DIR, and a
# failing step does not stop the others. Each step's make runs alone
# (-j1), since the layout flow's stages are not safe to run in parallel.
CI_DIR      ?= build/ci
CI_LANES    := function sim 1000 1100 wide
CI_LANE_function := docs ci-function
CI_LANE_sim      := sim-periods sim-faults sram-model-test sram-model-test-bad
CI_LANE_1000     := place equiv ci-early check_floorplan check_floorplan_fault check_spare_fault check-kept-nets-bad
CI_LANE_1100     := ci-grade-1100
CI_LANE_wide     := ci-wide-function ci-wide-place ci-wide-equiv ci-wide-early ci-wide-floorplan
CI_STEPS         := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Each lane of the three layouts holds its own cores. The lanes that run
# at once are bounded by cores (three a lane) and by memory
# (CI_LANE_MEMORY_GB a lane: a sign-off run with -j 4 and a placement
# stay under 8 GB, and two whole sign-off runs side by side at the
# default core count ran out of memory in run r21).
CI_CPUS_1000     ?= 0-4
CI_CPUS_1100     ?= 5-9
CI_CPUS_wide     ?= 10-14
CI_LANE_MEMORY_GB ?= 8
CI_JOBS ?= $(shell awk -v cores=$$(nproc) -v lanes=$(words $(CI_LANES)) -v need=$(CI_LANE_MEMORY_GB) \
             '/^MemAvailable:/ { jobs = int($$2 / 1048576 / need); if (jobs > int(cores / 3)) jobs = int(cores / 3); \
               if (jobs > lanes) jobs = lanes; if (jobs < 1) jobs = 1; print jobs }' /proc/meminfo)

.PHONY: ci ci-function ci-early docs ci-wide-function ci-wide-place ci-wide-equiv ci-wide-early ci-wide-floorplan
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	start=$$(date +%s); \
	echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_LANES)) lanes, $(CI_JOBS) at a time"; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_LANES:%=ci-lane-%); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "---- $$step"; \
	  cat $(CI_DIR)/$$step.log 2>/dev/null; \
	done; \
	echo "---- summary"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.status ]; then read result seconds < $(CI_DIR)/$$step.status; else result=FAIL; seconds=0; fi; \
	  printf '%-24s %-4s %5s s\n' $$step $$result $$seconds; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	if [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]; then echo "CI PASS"; else echo "CI FAIL"; exit 1; fi

ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) -j1 -S --no-print-directory $$step $(if $(CI_CPUS_$*),FLOW_CPUS=$(CI_CPUS_$*) SYNTH_CPUS=$(CI_CPUS_$*)) \
	       > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status; \
	  echo "ci: $$step $$result"; \
	done

# The 1.1 GHz grade through placement: its early constraint check, the
# floorplan check, and the host request pairs with their planted fault.
.PHONY: ci-grade-1100
ci-grade-1100:
	$(MAKE) --no-print-directory GRADE=1100 placed ci-early check_floorplan check-placed-paths check-placed-paths-bad

# The wide derivative through placement. Its bench runs in sign-off's
# bench item, and the equivalence of its placed netlist shows a data
# store wired to the wrong half of the line, which every other step
# passes.
ci-wide-function:
	$(MAKE) --no-print-directory GRADE=wide ci-function CI_FUNCTION_ITEMS=lock,design,bench
ci-wide-place:
	$(MAKE) --no-print-directory GRADE=wide place
ci-wide-equiv:
	$(MAKE) --no-print-directory GRADE=wide equiv
ci-wide-early:
	$(MAKE) --no-print-directory GRADE=wide ci-early
ci-wide-floorplan:
	$(MAKE) --no-print-directory GRADE=wide check_floorplan

docs:
	for file in doc/*.rst runs/*.rst tools/README.rst; do \
	  python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

CI_FUNCTION_ITEMS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_FUNCTION_ITEMS) -j $(SIGNOFF_JOBS) \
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
  --open "mutant survivors" "mutants 27, 96 and 106 survive the testbench (*Guanaco-SB specification*, section 11.4.1)." \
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
# The three grades, side by side on their own cores: each base with its
# spare cells to GDS, its views, own checks with their planted faults, the
# proof of its routed netlist and its whole sign-off run; in the 1.1 GHz
# grade also the planted cases of the timing ECO stage. The planted RTL
# faults are run once, since the grades share them, the power split must
# refuse its two planted reports, and the wide derivative's drop-in check
# compares it with the 1.0 GHz grade built in the same run, with its two
# planted faults. A failing check does not stop the others; the target
# fails at the end if any failed. Each grade's log is
# build/signoff_GRADE.log. Three sign-off runs side by side take
# SIGNOFF_JOBS processes each, which keeps them within memory.
SIGNOFF_GRADES    := 1000 1100 wide
SIGNOFF_CPUS_1000 ?= 0-4
SIGNOFF_CPUS_1100 ?= 5-9
SIGNOFF_CPUS_wide ?= 10-14

.PHONY: signoff signoff-grade signoff-base
signoff:
	mkdir -p $(BUILD_DIR)
	status=0; pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
	  case $$grade in 1000) cpus=$(SIGNOFF_CPUS_1000);; 1100) cpus=$(SIGNOFF_CPUS_1100);; wide) cpus=$(SIGNOFF_CPUS_wide);; esac; \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade FLOW_CPUS=$$cpus SYNTH_CPUS=$$cpus \
	    > $(BUILD_DIR)/signoff_$$grade.log 2>&1 & pids="$$pids $$grade:$$!"; \
	done; \
	$(MAKE) --no-print-directory -k sim-faults sim-clock-ratio-bad || status=1; \
	for entry in $$pids; do \
	  wait $${entry#*:} || { echo "grade $${entry%%:*}: FAIL, see $(BUILD_DIR)/signoff_$${entry%%:*}.log"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory power-split-bad > $(BUILD_DIR)/power_split_bad.log 2>&1 \
	  || { echo "power-split-bad: FAIL, see $(BUILD_DIR)/power_split_bad.log"; status=1; }; \
	tail -n 1 $(BUILD_DIR)/power_split_bad.log; \
	$(MAKE) --no-print-directory GRADE=wide dropin-check dropin-check-bad > $(BUILD_DIR)/dropin.log 2>&1 \
	  || { echo "dropin: FAIL, see $(BUILD_DIR)/dropin.log"; status=1; }; \
	grep -E "^(PASS|FAIL)|dropin-check-bad: " $(BUILD_DIR)/dropin.log; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "---- grade $$grade"; \
	  grep -E "^(PASS|FAIL|SIGNOFF)|: (PASS|FAIL)|^clock_checks|^cell_mix|FAIL" $(BUILD_DIR)/signoff_$$grade.log | tail -n 90; \
	done; \
	exit $$status

# One grade (GRADE=1000, 1100 or wide) to its sign-off.
signoff-grade: placed final handoff
	$(MAKE) --no-print-directory signoff-base

signoff-base:
	status=0; \
	$(MAKE) -k checks checks-bad check-placed-paths check-placed-paths-bad check-routed-paths \
	  equiv-final equiv-routed-bad $(if $(filter 1100,$(GRADE)),timing-eco-cases) \
	  RESET_NETLIST=$(RESULTS_DIR)/6_final.v || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The release bars on each grade's layout, side by side after make
# signoff, each run with SIGNOFF_JOBS processes and its own folder. Two
# such runs at the default process count ran out of memory (run r21).
RELEASE_DIR ?= build/signoff_release

.PHONY: signoff-release
signoff-release:
	mkdir -p $(RELEASE_DIR)
	status=0; pids=""; \
	for config in signoff/guanaco_sb.toml signoff/guanaco_sb_1100.toml signoff/guanaco_sb_wide.toml; do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config --release -j $(SIGNOFF_JOBS) --out $(RELEASE_DIR)/$$name \
	    > $(RELEASE_DIR)/$$name.log 2>&1 & pids="$$pids $$name:$$!"; \
	done; \
	for entry in $$pids; do \
	  wait $${entry#*:} || { echo "$${entry%%:*} --release: FAIL, see $(RELEASE_DIR)/$${entry%%:*}.log"; status=1; }; \
	  tail -n 1 $(RELEASE_DIR)/$${entry%%:*}.log; \
	done; \
	exit $$status

# ---------------------------------------------------------------- drop-in check
# The wide derivative against the 1.0 GHz grade: the abstracts' pins, and
# the derivative's port tables against the 1.0 GHz grade's mean arrivals.
DROPIN_REF_VIEWS  ?= build/handoff
DROPIN_REF_REPORT ?= build/signoff/guanaco_sb/report.json
DROPIN_VIEWS      ?= build/wide/handoff
DROPIN_OUTPUT     ?= build/wide/dropin/dropin_check.log
DROPIN_BAD        ?= build/wide/dropin_bad
include scripts/dropin.mk
