# ============================================================================
# func.sdc : functional mode constraints of guanaco_sb
# ============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- mode
# test_mode selects the functional clock at every clock mux, and scan_en
# closes the scan inputs of the flops and the test enables of the clock gates.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside shift mode.
set_case_analysis 0 [get_ports scan_clk]

# ---------------------------------------------------------------- clocks
# Both speed grades share these constraints. The core period is the grade's:
# CORE_PERIOD_PS, in ps, set once in each grade's sign-off configuration
# (vars of its modes) and passed on from there to synthesis, layout and the
# checks by the Makefile. Every bound below that follows the core period
# uses core_period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "func.sdc: CORE_PERIOD_PS is not set (1000 for the 1.0 GHz grade, 909 for the 1.1 GHz grade)"
}
set core_period $::env(CORE_PERIOD_PS)
set emu_period  40000
set cfg_period  20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name emu_clk  -period $emu_period  [get_ports emu_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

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
# Port delays count from the mean clock arrival at the registers of each
# domain, once the clock tree is built.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- host interface
set host_inputs  [get_ports {host_req_ready host_rsp_valid host_rsp_tag* host_rsp_data* host_rsp_last host_rsp_error host_inv_valid host_inv_line*}]
set host_outputs [get_ports {host_req_valid host_req_data* host_req_last host_rsp_ready host_inv_ready}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 650 $host_inputs
set_input_delay  {*}$core_outside -min 0   $host_inputs
set_output_delay {*}$core_outside -max 650 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# ---------------------------------------------------------------- emulator link
set emu_inputs  [get_ports {emu_req_valid emu_req_write emu_req_line* emu_req_source* emu_req_data* emu_req_last}]
set emu_outputs [get_ports {emu_req_ready emu_rsp_valid emu_rsp_data* emu_rsp_last emu_rsp_error}]
set emu_outside [at_mean_arrival emu_clk]
set emu_budget  [expr {0.40 * $emu_period}]

set_input_delay  {*}$emu_outside -max $emu_budget $emu_inputs
set_input_delay  {*}$emu_outside -min 0           $emu_inputs
set_output_delay {*}$emu_outside -max $emu_budget $emu_outputs
set_output_delay {*}$emu_outside -min 0           $emu_outputs

# ---------------------------------------------------------------- register port
set reg_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_budget  [expr {0.45 * $cfg_period}]

set_input_delay  {*}$cfg_outside -max $cfg_budget $reg_inputs
set_input_delay  {*}$cfg_outside -min 0           $reg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $reg_outputs
set_output_delay {*}$cfg_outside -min 0           $reg_outputs

# ---------------------------------------------------------------- resets
set resets [get_ports {rst_core_n rst_emu_n rst_cfg_n}]

set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$emu_outside  0 [get_ports rst_emu_n]
set_input_delay {*}$cfg_outside  0 [get_ports rst_cfg_n]

# Each reset input is asynchronous and reaches only the first stage of a
# synchronizer. One core period keeps that wire short.
set_max_delay -ignore_clock_latency $core_period -from $resets
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from $resets

# ---------------------------------------------------------------- crossings
# The request queue pointers and the emulation count cross in Gray code, so
# their bits must land within one core period of each other. The queue words
# are held until the synchronized pointer shows them, and the same bound covers
# them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks emu_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks emu_clk] -to [get_clocks core_clk]

# The read pointer returns in Gray code and the acknowledgement through a
# synchronizer. The answer slots are written at least 10 ns before the load
# edge that reads them, so one core period leaves ample margin.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks emu_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks emu_clk]

# Configuration moves to the core as held data behind a synchronized toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Status snapshots move to the register port as held data behind a
# synchronized toggle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# ---------------------------------------------------------------- scan pins
# Nothing drives or samples the scan pins in this mode, so they have no
# budget, and are bounded like asynchronous pins. The bound keeps chain
# ends near their pins. Chains 0 to 11 hold core_clk flops, 12 to 14
# emu_clk flops and 15 cfg_clk flops, as the scan stitch allots them, so
# each scan pin is timed against the clock of its own chain.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

foreach {outside chains} [list $core_outside {0 1 2 3 4 5 6 7 8 9 10 11} \
                               $emu_outside  {12 13 14} \
                               $cfg_outside  {15}] {
  foreach chain $chains {
    set_input_delay  {*}$outside 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
  }
}

# scan_en is 0, so no flop captures scan_in in this mode.
set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
# scan_in changes at no time related to a clock in this mode.
set_false_path -hold -from $scan_inputs
# The tester reads scan_out only in shift mode.
set_max_delay -ignore_clock_latency $core_period -to $scan_outputs
# No receiver holds scan_out against a clock in this mode.
set_false_path -hold -to $scan_outputs
