# ============================================================================
# eco_faults.mk : faults of the STATUS ECO that the patched bench must catch
# ============================================================================

# Each name is a patch in tests/cases, applied to the patched RTL. ARGS
# selects the run that must fail, and EXPECT is a pattern of its log that
# names the fault.
SIM_ECO_FAULTS := eco_flag_never_set eco_flag_kept_in_reset eco_status_first_stage

SIM_ECO_FAULT_ARGS_eco_flag_never_set       := +test=parity +tag_flip_at_ns=6000
SIM_ECO_FAULT_EXPECT_eco_flag_never_set     := STATUS bit 2 reads 0, expected 1
SIM_ECO_FAULT_ARGS_eco_flag_kept_in_reset   := +test=parity +tag_flip_at_ns=6000
SIM_ECO_FAULT_EXPECT_eco_flag_kept_in_reset := STATUS bit 2 reads 1, expected 0
SIM_ECO_FAULT_ARGS_eco_status_first_stage   := +test=parity +tag_flip_at_ns=6000
SIM_ECO_FAULT_EXPECT_eco_status_first_stage := STATUS bit 2 reads 0, expected 1
