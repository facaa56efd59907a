# ============================================================================
# outline.tcl : core and die outline from the synthesized netlist
# ============================================================================

set utilization 0.52
set aspect      1.6
set margin      2.16

# ---------------------------------------------------------------- netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- areas
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------- outline
# The long sides run west and east. Height snaps to the 2.16 um step at
# which rows meet the M4 pin tracks of the macros, and width to whole sites.
set height_step 2.16
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [ord::dbu_to_microns [$site getWidth]]
  }
}

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area * $aspect) / $height_step) * $height_step}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

# A derivative that drops into a released block's slot keeps its core,
# and only the starting utilization is measured.
if {[info exists ::env(OUTLINE_SLOT_CORE)] && $::env(OUTLINE_SLOT_CORE) ne ""} {
  lassign $::env(OUTLINE_SLOT_CORE) slot_lx slot_ly slot_ux slot_uy
  set core_width  [expr {$slot_ux - $slot_lx}]
  set core_height [expr {$slot_uy - $slot_ly}]
}
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set start_util  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# ============================================================================"
puts $out "# [file tail $::env(OUTLINE_FILE)] : outline of guanaco_sb, written by outline.tcl"
puts $out "# ============================================================================"
puts $out ""
puts $out [format "# cell area      %10.1f um2" $cell_area]
puts $out [format "# macro area     %10.1f um2" $macro_area]
puts $out [format "# core           %10.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "# utilization    %10.1f %%" $start_util]
puts $out ""
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export START_CELL_AREA  = %.1f" $cell_area]
puts $out [format "export START_MACRO_AREA = %.1f" $macro_area]
close $out

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $start_util]
