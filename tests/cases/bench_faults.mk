# ============================================================================
# bench_faults.mk : RTL faults that the testbench must catch
# ============================================================================

# Each name is a patch in tests/cases. ARGS selects the run that must fail,
# and EXPECT is a pattern of its log that names the fault.
SIM_FAULTS :=

# Set interlock
SIM_FAULTS                                      += interlock_without_invalidates
SIM_FAULT_ARGS_interlock_without_invalidates    := +test=interlock
SIM_FAULT_EXPECT_interlock_without_invalidates  := accepted after the invalidate was taken returned the line from before it
