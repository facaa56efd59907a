# ============================================================================
# Makefile : build, check and sign-off targets of guanaco_sb
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
BUILD_DIR    ?= build
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CONFIG       := signoff/guanaco_sb.toml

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
# check and the floorplan check with its planted fault.
.PHONY: ci ci-function ci-early docs
ci: docs ci-function sim-periods sim-faults place equiv ci-early check_floorplan check_floorplan_fault
	@echo "CI PASS"
	@echo "9 passed, 0 failed"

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
# The port timing tables of the integration notes, from the func views.
.PHONY: port-timing
port-timing:
	python3 scripts/port_timing.py --sdc constraints/func.sdc --run $(RUN_NAME) \
	  --unread emu_req_last --unread host_rsp_last --own-wire --output doc/port_timing.inc \
	  SS=$(BUILD_DIR)/handoff/guanaco_sb_func_slow.lib FF=$(BUILD_DIR)/handoff/guanaco_sb_func_fast.lib

# ---------------------------------------------------------------- sign-off
# Every stage to GDS, the hand-off views, the own checks with their planted
# faults, the equivalence of the routed netlist, and the whole sign-off run.
# A failing check does not stop the others; the target fails at the end if
# any failed.
.PHONY: signoff
signoff: final handoff
	status=0; \
	$(MAKE) -k checks checks-bad equiv-final equiv-routed-bad RESET_NETLIST=$(RESULTS_DIR)/6_final.v || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status
