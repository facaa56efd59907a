# ============================================================================
# dont_use.tcl : cell restrictions ahead of the floorplan repair
# ============================================================================

# The floorplan step sizes and swaps cells before the flow first applies
# DONT_USE_CELLS, which let SLVT data cells in once SLVT was loaded for the
# clock tree.
set_dont_use $::env(DONT_USE_CELLS)
