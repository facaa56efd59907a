# ============================================================================
# clock_slew_tight.sdc : clock path slew limit that no tree meets
# ============================================================================

# One ps lies below the output slew of every cell of the kit.
set_max_transition -clock_path 1 [all_clocks]
