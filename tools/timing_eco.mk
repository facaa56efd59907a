# ============================================================================
# timing_eco.mk : timing ECO stage alone, with laypnr, and its cases
# ============================================================================

# Each run takes a copy of a routed database (5_2_route.odb and 5_1_grt.sdc
# of TIMING_ECO_SOURCE) into a flow variant of its own, and runs
# flow/eco.tcl on it as the routing stage does. The source is never written.
TIMING_ECO_SOURCE  ?= $(RESULTS_DIR)

# The cases are set for the 1.1 GHz grade (GRADE=1100), where 20 ps takes
# the host inputs under the setup floor (worst host input +5.2 ps at
# sign-off in trial t9 of run record r21, +8.6 ps in release run r20) and
# host inputs carry hold buffers. The 1.0 GHz grade's host inputs have over 40 ps, so the cases
# fail there for want of a plant.
TIMING_ECO_LATE_PS ?= 20

timing_eco_variant = $(FLOW_VARIANT)_timing_eco_$(1)
timing_eco_log     = $(abspath $(FLOW_DIR))/logs/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1))/5_2_timing_eco.log
timing_eco_cells   = $(abspath $(FLOW_DIR))/reports/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1))/5_2_eco_cells.tsv

# $(call timing_eco_run,CASE,VARIABLES,RAISED) copies the database, and the
# list of raised cells if one is given, and runs the stage.
define timing_eco_run
test -f $(TIMING_ECO_SOURCE)/5_2_route.odb || { echo "no routed database in $(TIMING_ECO_SOURCE)"; exit 1; }; \
for kind in results logs reports objects; do \
  rm -rf $(abspath $(FLOW_DIR))/$$kind/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1)); \
done; \
mkdir -p $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1)) && \
cp $(TIMING_ECO_SOURCE)/5_2_route.odb \
  $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1))/5_2_route_in.odb && \
cp $(TIMING_ECO_SOURCE)/5_1_grt.sdc $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1))/ && \
$(if $(3),cp $(3) $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,$(1))/leakage_raised.txt &&) \
$(ORFS) run FLOW_VARIANT=$(call timing_eco_variant,$(1)) RUN_SCRIPT=$(abspath flow/eco_replay.tcl) \
  RUN_LOG_NAME_STEM=5_2_timing_eco $(2)
endef

.PHONY: timing-eco timing-eco-route timing-eco-hold-after-setup timing-eco-guard timing-eco-guard-bad \
        timing-eco-raised timing-eco-cases

# ---------------------------------------------------------------- stage alone
timing-eco:
	$(call timing_eco_run,replay,)

# The whole routing stage again from the global route of TIMING_ECO_SOURCE,
# detailed routing and this stage, as the flow runs them.
timing-eco-route:
	test -f $(TIMING_ECO_SOURCE)/5_1_grt.odb || { echo "no global route in $(TIMING_ECO_SOURCE)"; exit 1; }
	for kind in results logs reports objects; do \
	  rm -rf $(abspath $(FLOW_DIR))/$$kind/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,route); \
	done
	mkdir -p $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,route)
	cp $(TIMING_ECO_SOURCE)/5_1_grt.odb $(TIMING_ECO_SOURCE)/5_1_grt.sdc \
	  $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(call timing_eco_variant,route)/
	$(ORFS) do-5_2_route FLOW_VARIANT=$(call timing_eco_variant,route)

# ---------------------------------------------------------------- hold timed again after the setup pass
# Host inputs arrive late, so the setup pass runs. Between the passes the
# hold buffers of one host input move to SLVT, under the hold target, and
# the hold pass must mend that end and every other to the target.
timing-eco-hold-after-setup:
	$(call timing_eco_run,hold_after_setup, \
	  FUNC_SDC=$(abspath tests/cases/eco_late_host_inputs.sdc) ECO_LATE_PS=$(TIMING_ECO_LATE_PS) \
	  ECO_EDIT_BEFORE_HOLD=$(abspath tests/cases/eco_fast_hold_buffers.tcl) \
	  ECO_CHECK=$(abspath tests/cases/eco_hold_repaired.tcl))
	grep -q "^repair_timing -setup" $(call timing_eco_log,hold_after_setup) \
	  || { echo "timing-eco-hold-after-setup: FAIL (no setup pass)"; exit 1; }
	grep -q "^repair_timing -hold" $(call timing_eco_log,hold_after_setup) \
	  || { echo "timing-eco-hold-after-setup: FAIL (no hold pass)"; exit 1; }
	grep -E "^eco: (after|no)|^eco_fast_hold_buffers|^eco_hold_repaired" $(call timing_eco_log,hold_after_setup)

# ---------------------------------------------------------------- hold buffers kept by the setup pass
# Host inputs arrive late, so the setup pass works on paths with hold
# buffers, and each of those must keep its master.
timing-eco-guard:
	$(call timing_eco_run,guard, \
	  FUNC_SDC=$(abspath tests/cases/eco_late_host_inputs.sdc) ECO_LATE_PS=$(TIMING_ECO_LATE_PS) \
	  ECO_EDIT_BEFORE_SETUP=$(abspath tests/cases/eco_hold_buffers_seen.tcl) \
	  ECO_CHECK=$(abspath tests/cases/eco_hold_buffers_kept.tcl))
	grep -q "^repair_timing -setup" $(call timing_eco_log,guard) \
	  || { echo "timing-eco-guard: FAIL (no setup pass)"; exit 1; }
	if grep -P "\thold[0-9]+\t" $(call timing_eco_cells,guard) | grep -P "\tsetup"; then \
	  echo "timing-eco-guard: FAIL (the setup pass changed hold buffers)"; exit 1; fi
	grep -E "^eco: (after|no)|^eco_hold_buffers" $(call timing_eco_log,guard)

# The same with those buffers left free: the setup pass speeds them up,
# and the stage must fail on it and name them.
timing-eco-guard-bad:
	if ( $(call timing_eco_run,guard_bad, \
	       FUNC_SDC=$(abspath tests/cases/eco_late_host_inputs.sdc) ECO_LATE_PS=$(TIMING_ECO_LATE_PS) \
	       ECO_EDIT_BEFORE_SETUP=$(abspath tests/cases/eco_hold_buffers_freed.tcl)) ) \
	   > /dev/null 2>&1; then \
	  echo "timing-eco-guard-bad: FAIL (the stage passed with faster hold buffers)"; exit 1; fi
	grep "^eco_hold_buffers_freed" $(call timing_eco_log,guard_bad)
	grep -E "^eco: setup pass made a guarded cell faster: hold[0-9]+ " $(call timing_eco_log,guard_bad)

# Cells that the setup pass of timing-eco-guard moved to a faster
# threshold, other than hold buffers, are listed as raised by the leakage
# recovery. The same case then must leave every one of them as it was.
TIMING_ECO_RAISED = $(abspath $(FLOW_DIR))/timing_eco_raised.txt

timing-eco-raised: timing-eco-guard
	awk -F '\t' 'BEGIN { rank["R"] = 0; rank["L"] = 1; rank["SL"] = 2 } \
	  NR > 2 && $$4 == "setup" && $$1 !~ /^hold[0-9]+$$/ { \
	    before = $$2; after = $$3; sub(/.*_75t_/, "", before); sub(/.*_75t_/, "", after); \
	    if (rank[after] > rank[before]) print $$1 }' $(call timing_eco_cells,guard) > $(TIMING_ECO_RAISED)
	test -s $(TIMING_ECO_RAISED) || { echo "timing-eco-raised: FAIL (the setup pass sped up no cell)"; exit 1; }
	$(call timing_eco_run,raised, \
	  FUNC_SDC=$(abspath tests/cases/eco_late_host_inputs.sdc) ECO_LATE_PS=$(TIMING_ECO_LATE_PS),$(TIMING_ECO_RAISED))
	grep -q "^repair_timing -setup" $(call timing_eco_log,raised) \
	  || { echo "timing-eco-raised: FAIL (no setup pass)"; exit 1; }
	grep -q "^eco: [0-9]* hold buffers and $$(wc -l < $(TIMING_ECO_RAISED)) raised cells keep their threshold" \
	  $(call timing_eco_log,raised) || { echo "timing-eco-raised: FAIL (the raised list was not read)"; exit 1; }
	if cut -f 1 $(call timing_eco_cells,raised) | grep -x -F -f $(TIMING_ECO_RAISED); then \
	  echo "timing-eco-raised: FAIL (raised cells changed)"; exit 1; fi
	echo "timing-eco-raised: PASS, $$(wc -l < $(TIMING_ECO_RAISED)) raised cells unchanged"

timing-eco-cases: timing-eco-hold-after-setup timing-eco-guard timing-eco-guard-bad timing-eco-raised
