# ============================================================================
# shift.sdc : scan shift mode constraints of guanaco_sb
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- mode
# test_mode selects scan_clk at every clock mux and bypasses the reset
# synchronizers, and scan_en selects the scan inputs of the flops and opens
# every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while it shifts.
set_case_analysis 0 [get_ports {core_clk emu_clk cfg_clk}]

# ---------------------------------------------------------------- clocks
# The core period of the grade bounds the asynchronous inputs, as in the
# functional mode (see func.sdc for CORE_PERIOD_PS).
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "shift.sdc: CORE_PERIOD_PS is not set (1000 for the 1.0 GHz grade, 909 for the 1.1 GHz grade)"
}
set core_period $::env(CORE_PERIOD_PS)
set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- mean clock arrival
# Port delays count from the mean clock arrival at the registers, once the
# clock tree is built.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- scan pins
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set scan_outside [at_mean_arrival scan_clk]
set scan_budget  [expr {0.45 * $scan_period}]

set_input_delay  {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_outside -min 0            $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0            $scan_outputs

# ---------------------------------------------------------------- functional pins
# The tester neither drives nor strobes the functional pins in step with
# scan_clk while it shifts, so they have no budget, and are bounded like
# asynchronous pins within the scan pin budget.
set other_inputs  [get_ports {host_req_ready host_rsp_valid host_rsp_tag* host_rsp_data* host_rsp_last host_rsp_error host_inv_valid host_inv_line*
                              emu_req_valid emu_req_write emu_req_line* emu_req_source* emu_req_data* emu_req_last
                              reg_req reg_write reg_addr* reg_wdata*}]
set other_outputs [get_ports {host_req_valid host_req_data* host_req_last host_rsp_ready host_inv_ready
                              emu_req_ready emu_rsp_valid emu_rsp_data* emu_rsp_last emu_rsp_error
                              reg_ack reg_rdata*}]

set_input_delay  {*}$scan_outside 0 $other_inputs
set_output_delay {*}$scan_outside 0 $other_outputs

# Functional inputs are held while the chains shift.
set_max_delay -ignore_clock_latency $scan_budget -from $other_inputs
# Functional inputs change at no time related to scan_clk.
set_false_path -hold -from $other_inputs
# Functional outputs are not strobed while the chains shift.
set_max_delay -ignore_clock_latency $scan_budget -to $other_outputs
# No receiver holds a functional output against scan_clk.
set_false_path -hold -to $other_outputs

# ---------------------------------------------------------------- resets
set resets [get_ports {rst_core_n rst_emu_n rst_cfg_n}]

set_input_delay {*}$scan_outside 0 $resets

# The reset synchronizers are bypassed, and each reset input reaches only
# the first stages of synchronizers, with the bound of the functional mode.
set_max_delay -ignore_clock_latency $core_period -from $resets
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $resets
