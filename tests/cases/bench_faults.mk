# ============================================================================
# bench_faults.mk : RTL faults that the testbench must catch
# ============================================================================

# Each name is a patch in tests/cases. ARGS selects the run that must fail,
# and EXPECT is a pattern of its log that names the fault.
SIM_FAULTS :=
