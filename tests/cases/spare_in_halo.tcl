# ============================================================================
# spare_in_halo.tcl : one spare cluster moved into a macro halo
# ============================================================================

# The floorplan check must fail on this layout. Cluster 00 moves, as a
# whole, against the west edge of the lower reorder buffer macro.
set block [ord::get_db_block]
set macro [$block findInst u_reorder.u_rob_hi.u_macro]
if {$macro eq "NULL"} {
  error "spare_in_halo: no macro u_reorder.u_rob_hi.u_macro"
}
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_00_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "spare_in_halo: no cluster spare_00"
}
set east   [tcl::mathfunc::max {*}[lmap inst $cells {[$inst getBBox] xMax}]]
set south  [tcl::mathfunc::min {*}[lmap inst $cells {[$inst getBBox] yMin}]]
set box    [$macro getBBox]
set move_x [expr {[$box xMin] - [ord::microns_to_dbu 0.54] - $east}]
set move_y [expr {([$box yMin] + [$box yMax]) / 2 - $south}]
foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $move_x}] [expr {$y + $move_y}]
  $inst setPlacementStatus FIRM
}
puts "spare_in_halo: moved [llength $cells] cells of spare_00 against the west edge of [$macro getName]"
