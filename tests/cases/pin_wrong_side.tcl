# ============================================================================
# pin_wrong_side.tcl : host request pin moved to the east edge
# ============================================================================

# The floorplan check must fail on this layout.
set die [[ord::get_db_block] getDieArea]
set x   [ord::dbu_to_microns [$die xMax]]
set y   [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
place_pin -pin_name host_req_valid -layer M4 -location [list $x $y] -pin_size {0.048 0.024} -force_to_die_boundary
