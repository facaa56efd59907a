# ============================================================================
# post_floorplan.tcl : netlist edits after the floorplan
# ============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] head_enable.tcl]
