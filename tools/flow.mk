# ============================================================================
# flow.mk : gatesyn synthesis and laypnr layout through ORFS
# ============================================================================

DESIGN_NAME   ?= guanaco_sb
BUILD_DIR     ?= build
SYNTH_DIR     ?= $(BUILD_DIR)/synth
FLOW_DIR      ?= $(BUILD_DIR)/flow
FLOW_CONFIG   ?= flow/config.mk
OUTLINE_FILE  ?= flow/outline.mk
FUNC_SDC      ?= constraints/func.sdc
RTL_FILES     ?= rtl/sb_pkg.sv $(filter-out rtl/sb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_VARIANT  ?= base
RESULTS_DIR    = $(abspath $(FLOW_DIR))/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
SYNTH_NETLIST  = $(SYNTH_DIR)/$(DESIGN_NAME).v

# Threads and the cores they run on.
SYNTH_THREADS ?= 4
SYNTH_CPUS    ?= 0-3
FLOW_THREADS  ?= 8
FLOW_CPUS     ?= 4-11

# ---------------------------------------------------------------- synthesis
# The base build fails if a net of flow/kept_nets.txt did not survive.
KEPT_NETS_LIST ?= flow/kept_nets.txt

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(KEPT_NETS_LIST)
	mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
	SYNTH_THREADS=$(SYNTH_THREADS) RTL_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(FUNC_SDC)) \
	KEPT_NETS=$(abspath $(KEPT_NETS_LIST)) MACRO_MASTERS="$(MACRO_MASTERS)" \
	taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	python3 scripts/kept_nets.py $@ $(KEPT_NETS_LIST) || { rm -f $@; false; }

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ---------------------------------------------------------------- layout
# The flow takes the netlist as written and is told that its own synthesis
# outputs are up to date, or each call would redo every stage. A new netlist
# therefore clears every stage after it.
ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) OUTLINE_FILE=$(abspath $(OUTLINE_FILE)) \
       WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
       OPENROAD_EXE=/usr/local/bin/laypnr SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
       -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

$(RESULTS_DIR)/1_2_yosys.v: $(SYNTH_NETLIST) $(FUNC_SDC)
	rm -rf $(RESULTS_DIR)
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS_DIR)/1_2_yosys.sdc

.PHONY: outline floorplan place cts route final picture
outline: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=outline \
	SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) OUTLINE_FILE=$(abspath $(OUTLINE_FILE))

floorplan: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) floorplan

place: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) $(RESULTS_DIR)/3_3_place_gp.odb

cts: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) cts

route: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) route

final: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) finish

# laypnr draws no pictures, so openroad reads the placed DEF.
picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=picture \
	PICTURE_DEF=$(RESULTS_DIR)/3_3_place_gp.def PICTURE=$(abspath $(FLOW_DIR))/placed.png

# The routed layout, supply straps left out, at 0.2 um a pixel.
ROUTED_PICTURE_RESOLUTION ?= 0.2

.PHONY: routed-picture
routed-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=$(ROUTED_PICTURE_RESOLUTION) $(ORFS) run \
	OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=routed_picture \
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE=$(abspath $(FLOW_DIR))/routed.png

# ---------------------------------------------------------------- floorplan picture
# Macros, cells and pins of the final layout without its wiring, drawn by the
# KLayout module, with the cells of PICTURE_MARK in red.
PYTHON_EXE    ?= /opt/eda/bin/python3
PICTURE_MARK  ?= spare_*
PICTURE_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE        = taskset -c $(FLOW_CPUS) $(PYTHON_EXE) scripts/layout_picture.py $(addprefix --lef ,$(PICTURE_LEFS))

.PHONY: floorplan-picture floorplan-picture-fault
floorplan-picture:
	$(PICTURE) --def $(RESULTS_DIR)/6_final.def --mark '$(PICTURE_MARK)' \
	--title "$(DESIGN_NAME) run $(RUN_NAME), grade $(GRADE)" --output $(abspath $(FLOW_DIR))/floorplan.png

# A layout with a master of no LEF must be refused, and the master named.
PICTURE_FAULT_LOG = $(abspath $(FLOW_DIR))/floorplan_picture_fault.log

floorplan-picture-fault:
	mkdir -p $(abspath $(FLOW_DIR))
	if $(PICTURE) --def tests/cases/picture_unknown_master.def \
	   --output $(abspath $(FLOW_DIR))/floorplan_fault.png > $(PICTURE_FAULT_LOG) 2>&1; then \
	  echo "floorplan picture drew a layout with an unknown master"; false; \
	fi
	grep "^FAIL" $(PICTURE_FAULT_LOG)
	grep -q "^FAIL layout_picture: no LEF gives 1 master(s) of the DEF: INVx1_ASAP7_75t_Q$$" $(PICTURE_FAULT_LOG)

# ---------------------------------------------------------------- congestion map
# The gcell edges over their adjusted capacity at the first global route,
# from the router's congestion report, drawn over the final layout. A
# report with a line that the drawing cannot read must be refused.
FLOW_REPORTS        = $(abspath $(FLOW_DIR))/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
CONGESTION_FAULT    = $(abspath $(FLOW_DIR))/congestion_fault

.PHONY: congestion-picture congestion-picture-fault
congestion-picture:
	$(PICTURE) --def $(RESULTS_DIR)/6_final.def --mark '' --congestion $(FLOW_REPORTS)/congestion.rpt \
	--title "$(DESIGN_NAME) run $(RUN_NAME), grade $(GRADE), first global route" \
	--output $(abspath $(FLOW_DIR))/congestion.png

congestion-picture-fault:
	mkdir -p $(CONGESTION_FAULT)
	sed -f tests/cases/congestion_report_garbled.sed $(FLOW_REPORTS)/congestion.rpt > $(CONGESTION_FAULT)/congestion.rpt
	! cmp -s $(FLOW_REPORTS)/congestion.rpt $(CONGESTION_FAULT)/congestion.rpt
	if $(PICTURE) --def $(RESULTS_DIR)/6_final.def --mark '' --congestion $(CONGESTION_FAULT)/congestion.rpt \
	   --output $(CONGESTION_FAULT)/congestion.png > $(CONGESTION_FAULT)/picture.log 2>&1; then \
	  echo "congestion-picture-fault: FAIL, a garbled congestion report was drawn"; false; \
	fi
	cat $(CONGESTION_FAULT)/picture.log
	grep -q "^FAIL layout_picture: .*congestion.rpt:3: unparsed line: " $(CONGESTION_FAULT)/picture.log
	test ! -e $(CONGESTION_FAULT)/congestion.png
	@echo "congestion-picture-fault: PASS, the garbled line was named and nothing was drawn"

# ---------------------------------------------------------------- floorplan check
CHECK_DEF ?= $(RESULTS_DIR)/3_3_place_gp.def

.PHONY: check_floorplan check_floorplan_fault
check_floorplan:
	$(ORFS) run OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=check_floorplan \
	RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DEF=$(CHECK_DEF)

# The same check on a layout with one host pin on the east edge must fail,
# and name that pin.
FAULT_LOG = $(abspath $(FLOW_DIR))/check_floorplan_fault.log

check_floorplan_fault:
	if $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=check_floorplan_fault \
	   RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DEF=$(CHECK_DEF) \
	   CHECK_EDIT=$(abspath tests/cases/pin_wrong_side.tcl) > $(FAULT_LOG) 2>&1; then \
	  echo "floorplan check passed a host pin on the east edge"; false; \
	fi
	grep "^FAIL" $(FAULT_LOG)
	grep -q "^FAIL pins_west .*host_req_valid (east)" $(FAULT_LOG)

# The same check with spare cluster 00 moved into the halo of a reorder
# buffer macro must fail on that cluster.
SPARE_FAULT_LOG = $(abspath $(FLOW_DIR))/check_spare_fault.log

.PHONY: check_spare_fault
check_spare_fault:
	if $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) RUN_LOG_NAME_STEM=check_spare_fault \
	   RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) CHECK_DEF=$(CHECK_DEF) \
	   CHECK_EDIT=$(abspath tests/cases/spare_in_halo.tcl) > $(SPARE_FAULT_LOG) 2>&1; then \
	  echo "floorplan check passed a spare cluster in a macro halo"; false; \
	fi
	grep "^FAIL" $(SPARE_FAULT_LOG)
	grep -q "^FAIL spare_keepouts" $(SPARE_FAULT_LOG)
	grep -q "^note: spare_00_[a-z0-9_]* in the halo of u_reorder.u_rob_hi" $(SPARE_FAULT_LOG)

# ---------------------------------------------------------------- tools on this machine
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ---------------------------------------------------------------- hand-off views
# One laypnr session for each mode and corner, so that no view takes another
# corner's delays.
HANDOFF_DIR   = $(abspath $(BUILD_DIR))/handoff
HANDOFF_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SRAMS = $(foreach macro,$(MACRO_MASTERS),$(HANDOFF_LIB)/$(macro).lib)
handoff_libs  = $(foreach vt,LVT RVT SLVT, \
                  $(HANDOFF_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(HANDOFF_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(HANDOFF_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(HANDOFF_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(HANDOFF_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                $(HANDOFF_SRAMS)

.PHONY: handoff
handoff:
	test -f $(RESULTS_DIR)/6_final.odb || { echo "no routed database"; false; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for mode in func shift; do \
	  for corner in slow:SS typical:TT fast:FF; do \
	    name=$${corner%%:*}; tag=$${corner##*:}; \
	    case $$tag in SS) libs="$(call handoff_libs,SS)";; TT) libs="$(call handoff_libs,TT)";; FF) libs="$(call handoff_libs,FF)";; esac; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$name HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBS="$$libs" \
	    HANDOFF_DB=$(RESULTS_DIR)/6_final.odb HANDOFF_SDC=$(abspath constraints)/$$mode.sdc \
	    LAYER_PARASITICS_FILE=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    taskset -c $(FLOW_CPUS) laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/$${mode}_$$name.log 2>&1 \
	      || { tail -20 $(HANDOFF_DIR)/$${mode}_$$name.log; exit 1; }; \
	  done; \
	done
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/guanaco_sb.gds
	cp $(RESULTS_DIR)/6_final_spare_cells.tsv $(HANDOFF_DIR)/spare_cells.tsv
	ls $(HANDOFF_DIR)

# Placement to its end: global placement, repair and detailed placement.
.PHONY: placed
placed: $(RESULTS_DIR)/1_2_yosys.v
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/write_def.tcl) RUN_LOG_NAME_STEM=placed_def \
	DEF_SOURCE=$(RESULTS_DIR)/3_place.odb DEF_TARGET=$(RESULTS_DIR)/3_place.def
