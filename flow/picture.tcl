# ============================================================================
# picture.tcl : picture of a placed layout from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
foreach net {VDD VSS} {
  [[ord::get_db_block] findNet $net] destroySWires
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(PICTURE)
