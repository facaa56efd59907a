# ============================================================================
# outline.mk : outline of guanaco_sb, written by outline.tcl
# ============================================================================

# cell area          6629.9 um2
# macro area         9149.3 um2
# core              137.754 x 220.320 um, 30350.0 um2
# utilization          52.0 %

export CORE_AREA = 2.160 2.160 139.914 222.480
export DIE_AREA  = 0 0 142.074 224.640
export START_CELL_AREA  = 6629.9
export START_MACRO_AREA = 9149.3
