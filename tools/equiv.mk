# ============================================================================
# equiv.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR     ?= $(realpath $(BUILD_DIR))/equiv
EQUIV_NETLIST ?= $(RESULTS_DIR)/3_3_place_gp.v
EQUIV_WALL_S  ?= 900
EQUIV_THREADS ?= 4

EQUIV_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,LVT RVT SLVT, \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(foreach macro,$(MACRO_MASTERS),$(EQUIV_LIB_DIR)/$(macro).lib)

comma := ,

.PHONY: equiv
equiv:
	test -f $(EQUIV_NETLIST) || { echo "no netlist $(EQUIV_NETLIST)"; false; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	# reference without the scan outputs, which the RTL ties low
	gatesyn ref --top $(DESIGN_NAME) $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(abspath $(RTL_FILES)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; false)

	# netlist copy without taps and with scan_out made internal
	grep -v '^ *TAPCELL_ASAP7_75t_[A-Z]* [A-Za-z0-9_]* ();' $(EQUIV_NETLIST) \
	  | tclsh tools/equiv_ports.tcl scan_out > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS:%='%')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: ['core_clk', 'emu_clk', 'cfg_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml

	# only exit 0 is a proof; 2 is no answer and fails like a difference
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict|Found difference|diagnosis: points" run.log; exit $$status

# ---------------------------------------------------------------- routed netlist
# The routed netlist holds about 1,150 copies of the clock gates, made by the
# clock tree script, which have no partner in the RTL, and the free-register
# search against the RTL ran out of its budget on them (15 minutes). The
# routed netlist is therefore proved in two steps: the placed netlist against
# the RTL (equiv above), then the routed netlist against the placed one,
# register by register, where the copies of a clock gate stand for it. Both
# must end with exit 0. The clock gates are read as enables in the second
# step. Under the copy rule alone, every copy of a gate must take its
# enable from one driver; post-CTS repair_timing in the 1.1 GHz grade of
# release 1.3 rebuilt the enable of u_tag_alloc.u_request.g_slot[3]
# .u_demand_gate twice, as an OAI21 and as an OA21 with an inverter (the
# same function), and two of its 12 copies took the second driver. The
# rule then dropped all 988 gate copies (exit 2, no difference). As
# enables, both grades prove equivalent, and a gate turned from AND to OR,
# or an inverted enable, is found.
EQUIV_FINAL_DIR     ?= $(realpath $(BUILD_DIR))/equiv_final
EQUIV_FINAL_NETLIST ?= $(RESULTS_DIR)/6_final.v
EQUIV_PLACED        ?= $(RESULTS_DIR)/3_3_place_gp.v

.PHONY: equiv-final equiv-routed equiv-routed-bad
equiv-final: equiv
	$(MAKE) --no-print-directory equiv-routed

equiv-routed:
	test -f $(EQUIV_FINAL_NETLIST) || { echo "no netlist $(EQUIV_FINAL_NETLIST)"; false; }
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	for netlist in $(EQUIV_PLACED):placed $(EQUIV_FINAL_NETLIST):routed; do \
	  grep -v '^ *TAPCELL_ASAP7_75t_[A-Z]* [A-Za-z0-9_]* ();' $${netlist%%:*} \
	    | tclsh tools/equiv_ports.tcl scan_out > $(EQUIV_FINAL_DIR)/in/$${netlist##*:}.v || exit 1; \
	done

	{ echo "input_paths: ['in/placed.v', 'in/routed.v']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS:%='%')))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock_gates: as_enables"; \
	  $(if $(EQUIV_UNREAD),echo "unread: $(EQUIV_UNREAD)";) \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: ['core_clk', 'emu_clk', 'cfg_clk', 'scan_clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_FINAL_DIR)/job.yaml

	cd $(EQUIV_FINAL_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict|Found difference|diagnosis: points" run.log; exit $$status

# The same step must find a gate of the routed netlist turned from AND to OR.
equiv-routed-bad:
	mkdir -p $(realpath $(BUILD_DIR))/equiv_bad
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_FINAL_NETLIST) > $(realpath $(BUILD_DIR))/equiv_bad/routed.v
	cmp -s $(EQUIV_FINAL_NETLIST) $(realpath $(BUILD_DIR))/equiv_bad/routed.v && { echo "no gate changed"; exit 1; } || true
	if $(MAKE) --no-print-directory equiv-routed EQUIV_FINAL_DIR=$(realpath $(BUILD_DIR))/equiv_bad/run \
	     EQUIV_FINAL_NETLIST=$(realpath $(BUILD_DIR))/equiv_bad/routed.v > $(realpath $(BUILD_DIR))/equiv_bad.log 2>&1; then \
	  echo "equiv-routed: FAIL (passed on a changed gate)"; exit 1; fi
	grep -q -E "Found difference|Verdict: .*differ" $(realpath $(BUILD_DIR))/equiv_bad.log \
	  || { echo "equiv-routed: FAIL (no difference found, see $(realpath $(BUILD_DIR))/equiv_bad.log)"; exit 1; }
	echo "equiv-routed: PASS (failed as planted: $$(grep -m 1 -o -E 'points that differ.*|Verdict: .*differ[a-z]*' $(realpath $(BUILD_DIR))/equiv_bad.log | cut -c 1-120))"
