# ============================================================================
# Makefile : build, check and sign-off targets of guanaco_sb
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4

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
include model/murphi/model.mk

.DEFAULT_GOAL := ci

# ---------------------------------------------------------------- landing checks
# What every landing runs: the function checks on the RTL, the bench at each
# core clock period of SIM_PERIODS with the planted RTL faults, the flow
# through global placement, equivalence of its netlist, the early constraint
# check and the floorplan check with its planted faults (a host pin on the
# wrong edge, a spare cluster in a macro halo).
.PHONY: ci ci-function ci-early docs
ci: docs ci-function sim-periods sim-faults place equiv ci-early check_floorplan check_floorplan_fault check_spare_fault ci-grade-1100
	@echo "CI PASS"
	@echo "11 passed, 0 failed"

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

# ---------------------------------------------------------------- port timing
# The port timing tables of the integration notes, from the func views of
# the grade.
PORT_TIMING_OUTPUT = $(if $(filter 1100,$(GRADE)),doc/port_timing_1100.inc,doc/port_timing.inc)

.PHONY: port-timing
port-timing:
	python3 scripts/port_timing.py --sdc constraints/func.sdc --run $(RUN_NAME) \
	  --unread emu_req_last --unread host_rsp_last --own-wire --output $(PORT_TIMING_OUTPUT) \
	  SS=$(BUILD_DIR)/handoff/guanaco_sb_func_slow.lib FF=$(BUILD_DIR)/handoff/guanaco_sb_func_fast.lib

# ---------------------------------------------------------------- sign-off
# Both speed grades, side by side on their own cores: every stage to GDS,
# the hand-off views, the own checks with their planted faults, the
# equivalence of the routed netlist, and the whole sign-off run of each
# grade; the planted RTL faults once, since both grades share the RTL. A
# failing check does not stop the others; the target fails at the end if
# any failed. Each grade's log is build/signoff_GRADE.log.
SIGNOFF_CPUS_1000 ?= 0-6
SIGNOFF_CPUS_1100 ?= 7-13

.PHONY: signoff signoff-grade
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
	for grade in 1000 1100; do \
	  echo "---- grade $$grade"; \
	  grep -E "^(PASS|FAIL|SIGNOFF)|: (PASS|FAIL)|^clock_checks|^cell_mix|FAIL" $(BUILD_DIR)/signoff_$$grade.log | tail -n 60; \
	done; \
	exit $$status

# One grade (GRADE=1000 or 1100) to its sign-off.
signoff-grade: placed final handoff
	status=0; \
	$(MAKE) -k checks checks-bad check-placed-paths check-placed-paths-bad check-routed-paths \
	  equiv-final equiv-routed-bad RESET_NETLIST=$(RESULTS_DIR)/6_final.v || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status
