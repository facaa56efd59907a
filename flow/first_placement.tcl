# ============================================================================
# first_placement.tcl : spare cells and scan chains after first placement
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]

source [file join $flow_dir spare_cells.tcl]
source [file join $flow_dir scan_stitch.tcl]

source [file join $flow_dir spare_list.tcl]
set listed [spare_list_write $::env(RESULTS_DIR)/spare_cells.tsv "flow/spare_cells.tcl after the first global placement, chains of flow/scan_stitch.tcl"]
puts "spare cells: $listed listed in spare_cells.tsv"
