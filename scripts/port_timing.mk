# ============================================================================
# port_timing.mk : port timing tables of the integration notes
# ============================================================================

# ---------------------------------------------------------------- tables
# The tables of each grade, from its func views, timed against the budgets
# of the func constraints with their driving cell from the kit's library
# and the mean clock arrivals of the grade's sign-off.
# The wide derivative's tables count from the 1.0 GHz grade's mean
# arrivals, to which the chip balances its clocks.
PORT_TIMING_OUTPUT  ?= doc/$(if $(filter 1100,$(GRADE)),port_timing_1100,$(if $(filter wide,$(GRADE)),port_timing_wide,port_timing)).inc
PORT_TIMING_VIEWS   ?= $(BUILD_DIR)/handoff
PORT_TIMING_REPORT  ?= build/signoff/$(if $(filter wide,$(GRADE)),guanaco_sb,$(basename $(notdir $(CONFIG))))/report.json
PORT_TIMING_CELLS   ?= $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                       $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Arguments: output, slow view, fast view, constraints.
port_timing_command = python3 scripts/port_timing.py --sdc $(4) --run $(RUN_NAME) \
  --cells SS=$(word 1,$(PORT_TIMING_CELLS)) FF=$(word 2,$(PORT_TIMING_CELLS)) --arrivals $(PORT_TIMING_REPORT) \
  --unread emu_req_last --unread host_rsp_last --own-wire --output $(1) SS=$(2) FF=$(3) \
  $(if $(filter wide,$(GRADE)),--arrivals-of "the 1.0 GHz grade of the same run (the chip balances its clocks to that grade)")

.PHONY: port-timing port-timing-bad
port-timing:
	$(call port_timing_command,$(PORT_TIMING_OUTPUT),$(PORT_TIMING_VIEWS)/guanaco_sb_func_slow.lib,$(PORT_TIMING_VIEWS)/guanaco_sb_func_fast.lib,constraints/func.sdc)

# ---------------------------------------------------------------- bad inputs
# The same run must stop, name the pin and write nothing on a copy of the
# fast view in which host_inv_valid has no hold arc. With the host inputs
# 150 ps late, it must list the setup margins of every host input as open
# items, since each falls below zero.
PORT_TIMING_BAD ?= $(BUILD_DIR)/port_timing_bad

port-timing-bad:
	rm -rf $(PORT_TIMING_BAD) && mkdir -p $(PORT_TIMING_BAD)
	awk -f tests/cases/view_without_hold_arc.awk $(PORT_TIMING_VIEWS)/guanaco_sb_func_fast.lib \
	  > $(PORT_TIMING_BAD)/guanaco_sb_func_fast.lib
	if $(call port_timing_command,$(PORT_TIMING_BAD)/port_timing.inc,$(PORT_TIMING_VIEWS)/guanaco_sb_func_slow.lib,$(PORT_TIMING_BAD)/guanaco_sb_func_fast.lib,constraints/func.sdc) \
	     2> $(PORT_TIMING_BAD)/port_timing.log; then \
	  echo "port-timing-bad: FAIL, the view without the hold arc was taken"; exit 1; fi
	cat $(PORT_TIMING_BAD)/port_timing.log
	grep -q "pin host_inv_valid: 0 hold_rising arcs against core_clk" $(PORT_TIMING_BAD)/port_timing.log
	test ! -e $(PORT_TIMING_BAD)/port_timing.inc || { echo "port-timing-bad: FAIL, tables were written"; exit 1; }
	sed -f tests/cases/func_host_inputs_late.sed constraints/func.sdc > $(PORT_TIMING_BAD)/func_late.sdc
	$(call port_timing_command,$(PORT_TIMING_BAD)/port_timing_late.inc,$(PORT_TIMING_VIEWS)/guanaco_sb_func_slow.lib,$(PORT_TIMING_VIEWS)/guanaco_sb_func_fast.lib,$(PORT_TIMING_BAD)/func_late.sdc)
	grep -E "^- host_(inv|req|rsp)_[a-z]+(\[[0-9]+\])?, setup at SS: -" $(PORT_TIMING_BAD)/port_timing_late.inc > $(PORT_TIMING_BAD)/late_items.txt
	for port in host_inv_line host_inv_valid host_req_ready host_rsp_data host_rsp_error host_rsp_tag host_rsp_valid; do \
	  grep -q "^- $$port[[,]" $(PORT_TIMING_BAD)/late_items.txt \
	    || { echo "port-timing-bad: FAIL, no open item for $$port"; exit 1; }; \
	done
	python3 -m docutils --halt=warning $(PORT_TIMING_BAD)/port_timing_late.inc /dev/null
	@echo "port-timing-bad: PASS"
