# ============================================================================
# eco.mk : metal-only ECO on the routed base, with gatesyn and laypnr
# ============================================================================

# The ECO works on a copy of the grade's routed base (RESULTS_DIR) and
# writes its own flow variant; the base is never written. Its synthesis,
# checks, proofs and views go to ECO_DIR.
ECO_NAME     ?= eco1
ECO_VARIANT   = $(FLOW_VARIANT)_$(ECO_NAME)
ECO_DIR      ?= $(BUILD_DIR)/$(ECO_NAME)
ECO_SRC      ?= build/eco/src
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_RESULTS   = $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_SCRIPT    = eco/$(ECO_NAME).tcl
ECO_RECORD    = $(ECO_RESULTS)/$(ECO_NAME)_record.tsv

# ---------------------------------------------------------------- synthesis of the patched RTL
.PHONY: eco-synth
eco-synth: $(ECO_SRC_STAMP)
	$(MAKE) --no-print-directory $(abspath $(ECO_DIR))/synth/$(DESIGN_NAME).v \
	  SYNTH_DIR=$(abspath $(ECO_DIR))/synth RTL_FILES="$(ECO_RTL)"

# ---------------------------------------------------------------- layout
# The ECO script reads a copy of the routed base, rewires the spare cells
# and writes the patched DEF. A second session routes the changed nets
# alone, with every other net held as a special net, and their wiring is
# spliced into the patched DEF, from which 6_1_fill.odb of the ECO variant
# is read. The flow's final report and GDS steps follow as for the base.
.PHONY: eco-layout eco-layout-steps
eco-layout:
	test -f $(RESULTS_DIR)/6_final.odb || { echo "no routed base in $(RESULTS_DIR)"; false; }
	rm -rf $(ECO_RESULTS) $(abspath $(FLOW_DIR))/logs/asap7/$(DESIGN_NAME)/$(ECO_VARIANT) \
	  $(abspath $(FLOW_DIR))/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT) \
	  $(abspath $(FLOW_DIR))/objects/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/spare_cells.tsv $(ECO_RESULTS)/
	$(MAKE) --no-print-directory eco-layout-steps FLOW_VARIANT=$(ECO_VARIANT) \
	  ECO_BASE_DB=$(RESULTS_DIR)/6_final.odb ECO_RECORD_FILE=$(ECO_RECORD)

eco-layout-steps:
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=$(ECO_NAME) \
	  ECO_BASE_DB=$(ECO_BASE_DB) ECO_RECORD=$(ECO_RECORD_FILE) ECO_PATCHED_DEF=$(RESULTS_DIR)/6_0_patched.def
	test -f $(RESULTS_DIR)/6_0_patched.def
	$(ORFS) run RUN_SCRIPT=$(abspath eco/route_changed.tcl) RUN_LOG_NAME_STEM=$(ECO_NAME)_route \
	  ECO_RECORD=$(ECO_RECORD_FILE) ECO_PATCHED_DEF=$(RESULTS_DIR)/6_0_patched.def \
	  ECO_ROUTED_DEF=$(RESULTS_DIR)/6_0_routed.def
	test -f $(RESULTS_DIR)/6_0_routed.def
	python3 eco/splice_nets.py $(RESULTS_DIR)/6_0_patched.def $(RESULTS_DIR)/6_0_routed.def \
	  $(ECO_RECORD_FILE) $(RESULTS_DIR)/6_0_spliced.def
	$(ORFS) run RUN_SCRIPT=$(abspath eco/load_spliced.tcl) RUN_LOG_NAME_STEM=$(ECO_NAME)_splice \
	  ECO_SPLICED_DEF=$(RESULTS_DIR)/6_0_spliced.def
	test -f $(RESULTS_DIR)/6_1_fill.odb
	cp $(RESULTS_DIR)/6_0_base.sdc $(RESULTS_DIR)/6_1_fill.sdc
	cp $(RESULTS_DIR)/6_0_base.sdc $(RESULTS_DIR)/6_final.sdc
	$(ORFS) do-6_report do-gds

# ---------------------------------------------------------------- views
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=$(ECO_VARIANT) HANDOFF_DIR=$(abspath $(ECO_DIR))/handoff

# ---------------------------------------------------------------- proof
# The patched RTL against its synthesis, then the ECO's routed netlist
# against that synthesis, register by register. The spare flops that the
# ECO uses take the names of the RTL registers that they stand for, from
# the ECO record, in a copy of the routed netlist; unused spare flops are
# unread.
ECO_EQUIV_DIR = $(realpath $(BUILD_DIR))/$(ECO_NAME)_equiv

.PHONY: eco-equiv eco-equiv-bad eco-equiv-netlist
eco-equiv-netlist:
	mkdir -p $(ECO_EQUIV_DIR)
	python3 eco/rename_registers.py $(ECO_RECORD) $(abspath $(ECO_DIR))/synth/$(DESIGN_NAME).v \
	  $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/routed_named.v

eco-equiv: eco-equiv-netlist
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_EQUIV_DIR)/rtl SYNTH_DIR=$(abspath $(ECO_DIR))/synth \
	  EQUIV_NETLIST=$(abspath $(ECO_DIR))/synth/$(DESIGN_NAME).v RTL_FILES="$(ECO_RTL)"
	$(MAKE) --no-print-directory equiv-routed EQUIV_FINAL_DIR=$(ECO_EQUIV_DIR)/routed \
	  EQUIV_PLACED=$(abspath $(ECO_DIR))/synth/$(DESIGN_NAME).v EQUIV_FINAL_NETLIST=$(ECO_EQUIV_DIR)/routed_named.v

# The routed step must find the ECO's read OR2 turned into an AND2.
eco-equiv-bad: eco-equiv-netlist
	cell=$$(awk -F '\t' '$$1 == "cell" && $$6 ~ /^read_value/ { print $$2 }' $(ECO_RECORD)); \
	test -n "$$cell" || { echo "no read gate in $(ECO_RECORD)"; exit 1; }; \
	sed -E "s/^( *)OR2x2_ASAP7_75t_R $$cell \(/\1AND2x2_ASAP7_75t_R $$cell (/" $(ECO_EQUIV_DIR)/routed_named.v \
	  > $(ECO_EQUIV_DIR)/routed_bad.v; \
	cmp -s $(ECO_EQUIV_DIR)/routed_named.v $(ECO_EQUIV_DIR)/routed_bad.v && { echo "no gate changed"; exit 1; }; \
	if $(MAKE) --no-print-directory equiv-routed EQUIV_FINAL_DIR=$(ECO_EQUIV_DIR)/bad \
	     EQUIV_PLACED=$(abspath $(ECO_DIR))/synth/$(DESIGN_NAME).v EQUIV_FINAL_NETLIST=$(ECO_EQUIV_DIR)/routed_bad.v \
	     > $(ECO_EQUIV_DIR)/bad.log 2>&1; then \
	  echo "eco-equiv: FAIL (passed on $$cell turned into an AND2)"; exit 1; fi; \
	grep -q -E "Found difference|Verdict: .*differ" $(ECO_EQUIV_DIR)/bad.log \
	  || { echo "eco-equiv: FAIL (no difference found, see $(ECO_EQUIV_DIR)/bad.log)"; exit 1; }; \
	echo "eco-equiv: PASS (failed as planted on $$cell)"
