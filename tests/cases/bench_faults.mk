# ============================================================================
# bench_faults.mk : RTL faults that the testbench must catch
# ============================================================================

# Each name is a patch in tests/cases. ARGS selects the run that must fail,
# and EXPECT is a pattern of its log that names the fault.
SIM_FAULTS :=

# Gray-coded crossings
SIM_FAULTS += gray_write_binary gray_write_clear_early push_at_close gray_read_binary count_binary

SIM_FAULT_ARGS_gray_write_binary        := +test=workload
SIM_FAULT_EXPECT_gray_write_binary      := Assertion failed in .*u_req_fifo\.wr_gray_steps
SIM_FAULT_ARGS_gray_write_clear_early   := +test=reset_emu
SIM_FAULT_EXPECT_gray_write_clear_early := Assertion failed in .*u_req_fifo\.wr_gray_steps
SIM_FAULT_ARGS_push_at_close            := +test=host_faults
SIM_FAULT_EXPECT_push_at_close          := Assertion failed in .*u_req_fifo\.push_keeps_open
SIM_FAULT_ARGS_gray_read_binary         := +test=workload
SIM_FAULT_EXPECT_gray_read_binary       := Assertion failed in .*u_req_fifo\.rd_gray_steps
SIM_FAULT_ARGS_count_binary             := +test=workload
SIM_FAULT_EXPECT_count_binary           := Assertion failed in .*u_emu_link\.count_steps

# Set interlock
SIM_FAULTS                                      += interlock_without_invalidates
SIM_FAULT_ARGS_interlock_without_invalidates    := +test=interlock +emu_period_ns=41.3
SIM_FAULT_EXPECT_interlock_without_invalidates  := accepted after the invalidate was taken returned the line from before it

# STATUS bit 2, the tag parity flag
SIM_FAULTS                                   += parity_flag_never_set parity_flag_kept_in_reset parity_status_first_stage
SIM_FAULT_ARGS_parity_flag_never_set         := +test=parity +tag_flip_at_ns=6000
SIM_FAULT_EXPECT_parity_flag_never_set       := STATUS bit 2 reads 0, expected 1
SIM_FAULT_ARGS_parity_flag_kept_in_reset     := +test=parity +tag_flip_at_ns=6000
SIM_FAULT_EXPECT_parity_flag_kept_in_reset   := STATUS bit 2 reads 1, expected 0
SIM_FAULT_ARGS_parity_status_first_stage     := +test=parity +tag_flip_at_ns=6000
SIM_FAULT_EXPECT_parity_status_first_stage   := STATUS bit 2 reads 0, expected 1

# Core reset against the answer slots and the transfer loop
SIM_FAULTS                                   += stamp_cleared_in_core_reset ack_cleared_in_core_reset loop_stopped_in_core_reset
SIM_FAULT_ARGS_stamp_cleared_in_core_reset   := +test=reset_sweep +emu_period_ns=41.3
SIM_FAULT_EXPECT_stamp_cleared_in_core_reset := Assertion failed in .*u_emu_link
SIM_FAULT_ARGS_ack_cleared_in_core_reset     := +test=reset_sweep +emu_period_ns=41.3
SIM_FAULT_EXPECT_ack_cleared_in_core_reset   := Assertion failed in .*u_regs\.take_on_toggle
SIM_FAULT_ARGS_loop_stopped_in_core_reset    := +test=reset_cfg
SIM_FAULT_EXPECT_loop_stopped_in_core_reset  := MISSES read [0-9]+ 20 register cycles into a core reset
