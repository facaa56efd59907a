# ============================================================================
# dropin.mk : drop-in check of the derivative against the release
# ============================================================================

# ---------------------------------------------------------------- inputs
# The reference is the released 1.0 GHz grade: its hand-off folder and the
# report.json of its sign-off. The derivative's port tables are timed against
# the reference's mean clock arrivals, at the reference's core period.
DROPIN_REF_VIEWS      ?=
DROPIN_REF_REPORT     ?=
DROPIN_VIEWS          ?=
DROPIN_OUTPUT         ?= $(or $(BUILD_DIR),build)/dropin/dropin_check.log
DROPIN_BAD            ?= $(or $(BUILD_DIR),build)/dropin_bad
DROPIN_CORE_PERIOD_PS ?= 1000
DROPIN_KIT_LIBS       ?= $(or $(KIT_LIBS),/opt/orfs/flow/platforms/asap7/lib/NLDM)
DROPIN_CELLS          ?= $(DROPIN_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(DROPIN_KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Arguments: derivative's hand-off folder, report file.
dropin_command = CORE_PERIOD_PS=$(DROPIN_CORE_PERIOD_PS) python3 scripts/dropin_check.py \
  --reference $(DROPIN_REF_VIEWS) --arrivals $(DROPIN_REF_REPORT) --views $(1) --sdc constraints/func.sdc \
  --cells SS=$(word 1,$(DROPIN_CELLS)) FF=$(word 2,$(DROPIN_CELLS)) \
  --unread emu_req_last --unread host_rsp_last --own-wire --output $(2)

.PHONY: dropin-check dropin-check-bad dropin-inputs
dropin-inputs:
	@if [ -z "$(DROPIN_REF_VIEWS)" ] || [ -z "$(DROPIN_REF_REPORT)" ] || [ -z "$(DROPIN_VIEWS)" ]; then \
	  echo "dropin: give DROPIN_REF_VIEWS, DROPIN_REF_REPORT and DROPIN_VIEWS"; exit 1; fi

# ---------------------------------------------------------------- check
dropin-check: dropin-inputs
	mkdir -p $(dir $(DROPIN_OUTPUT))
	$(call dropin_command,$(DROPIN_VIEWS),$(DROPIN_OUTPUT))

# ---------------------------------------------------------------- bad inputs
# The check must refuse a copy of the derivative's abstract with host_rsp_valid
# one track north, and a copy of its fast view in which the emulator input
# with the least hold margin at FF in the check of DROPIN_OUTPUT needs 10 ps
# more hold than that margin, each for that fault alone.
dropin-check-bad: dropin-inputs
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)/pin_moved $(DROPIN_BAD)/hold_late

	awk -f tests/cases/abstract_pin_moved.awk $(DROPIN_VIEWS)/guanaco_sb.lef > $(DROPIN_BAD)/pin_moved/guanaco_sb.lef
	ln -s $(abspath $(DROPIN_VIEWS)/guanaco_sb_func_slow.lib) $(abspath $(DROPIN_VIEWS)/guanaco_sb_func_fast.lib) \
	  $(DROPIN_BAD)/pin_moved/
	if $(call dropin_command,$(DROPIN_BAD)/pin_moved,$(DROPIN_BAD)/pin_moved.log); then \
	  echo "dropin-check-bad: FAIL, the abstract with a moved pin was taken"; exit 1; fi
	grep -q "^FAIL abstract pin host_rsp_valid: moved, .*, shifted by (+0, +0.048) um$$" $(DROPIN_BAD)/pin_moved.log
	grep -q "^PASS port timing:" $(DROPIN_BAD)/pin_moved.log
	test "$$(grep -c '^FAIL' $(DROPIN_BAD)/pin_moved.log)" = 2

	awk '/^  input hold at FF +emu_clk / { margin = $$6; sub(/^\+/, "", margin); gsub(/,/, "", margin); \
	       bus = $$7; sub(/\[[0-9]+\]$$/, "", bus); print bus, margin + 10 }' $(DROPIN_OUTPUT) > $(DROPIN_BAD)/hold_late/late.txt
	read bus late < $(DROPIN_BAD)/hold_late/late.txt && test -n "$$late" \
	  || { echo "dropin-check-bad: FAIL, no input hold margin at FF on emu_clk in $(DROPIN_OUTPUT)"; exit 1; }
	read bus late < $(DROPIN_BAD)/hold_late/late.txt; \
	awk -v bus=$$bus -v late=$$late -f tests/cases/view_emu_hold_late.awk $(DROPIN_VIEWS)/guanaco_sb_func_fast.lib \
	  > $(DROPIN_BAD)/hold_late/guanaco_sb_func_fast.lib
	ln -s $(abspath $(DROPIN_VIEWS)/guanaco_sb.lef) $(abspath $(DROPIN_VIEWS)/guanaco_sb_func_slow.lib) \
	  $(DROPIN_BAD)/hold_late/
	if $(call dropin_command,$(DROPIN_BAD)/hold_late,$(DROPIN_BAD)/hold_late.log); then \
	  echo "dropin-check-bad: FAIL, the fast view with a late emulator input hold was taken"; exit 1; fi
	read bus late < $(DROPIN_BAD)/hold_late/late.txt; \
	grep -qE "^FAIL port $$bus(\[[0-9]+\])?: input hold at FF on emu_clk, margin -" $(DROPIN_BAD)/hold_late.log \
	  && grep -q "^PASS abstract:" $(DROPIN_BAD)/hold_late.log \
	  && ! grep "^FAIL" $(DROPIN_BAD)/hold_late.log \
	       | grep -vE "^FAIL (port $$bus(\[[0-9]+\])?: input hold at FF on emu_clk, margin -|drop-in:)"
	@echo "dropin-check-bad: PASS, the moved pin and the late hold arc ($$(cat $(DROPIN_BAD)/hold_late/late.txt) ps) were each refused and named"
