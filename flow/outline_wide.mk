# ============================================================================
# outline_wide.mk : outline of guanaco_sb, written by outline.tcl
# ============================================================================

# cell area          6992.4 um2
# macro area         9117.4 um2
# core              139.104 x 222.480 um, 30947.9 um2
# utilization          52.1 %

export CORE_AREA = 2.160 2.160 141.264 224.640
export DIE_AREA  = 0 0 143.424 226.800
export START_CELL_AREA  = 6992.4
export START_MACRO_AREA = 9117.4
