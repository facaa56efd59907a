# ============================================================================
# parasitics.tcl : layer resistance and capacitance for estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives the power layers no resistance, which stops the grid
# analysis. These values come from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
